# The first SRAM down by one row of 0.27 um, on the rows but off the 2.16 um grid
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set inst [lindex [lsort -dictionary -index 0 $macros] 0 1]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr { $y - round(0.27 * [$block getDbUnitsPerMicron]) }]
$inst setPlacementStatus $status
