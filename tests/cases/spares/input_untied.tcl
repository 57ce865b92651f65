# input A of the NOR2 of group r0_c0 moved to the output net of a working inverter
set signal NULL
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "INVx2_ASAP7_75t_L" && ![string match spare_* [$inst getName]] } {
    set signal [[$inst findITerm Y] getNet]
    if { $signal ne "NULL" } {
      break
    }
  }
}
if { $signal eq "NULL" } {
  error "no driven inverter outside the spares"
}
set inst [$block findInst spare_nor2_r0_c0]
$inst setDoNotTouch 0
[$inst findITerm A] connect $signal
$inst setDoNotTouch 1
