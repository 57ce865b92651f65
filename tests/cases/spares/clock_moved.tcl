# the clock of the spare flop of group r1_c1 moved to its tie net
set inst [$block findInst spare_dff_r1_c1]
$inst setDoNotTouch 0
[$inst findITerm CLK] connect [$block findNet spare_tie_r1_c1]
$inst setDoNotTouch 1
