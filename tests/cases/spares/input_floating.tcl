# input B of the NAND2 of group r2_c4 taken off its tie net
set inst [$block findInst spare_nand2_r2_c4]
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
