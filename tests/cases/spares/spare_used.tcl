# A fix in group r2_c4 as a metal-only change makes it: the NAND2 drives the inverter,
# the inverter drives a new output port, and both lose dont_touch.
set nand [$block findInst spare_nand2_r2_c4]
set inverter [$block findInst spare_inv_r2_c4]
$nand setDoNotTouch 0
$inverter setDoNotTouch 0
set middle [odb::dbNet_create $block spare_fix_nand_out]
set result [odb::dbNet_create $block spare_fix_out]
[$nand findITerm Y] connect $middle
[$inverter findITerm A] connect $middle
[$inverter findITerm Y] connect $result
[odb::dbBTerm_create $result spare_fix_out] setIoType OUTPUT
