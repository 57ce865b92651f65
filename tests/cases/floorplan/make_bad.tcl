# Bad copies of a placed design for the floorplan check
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(CASE) {
  sram_off_grid {
    # The first SRAM in bank order moves down by one row: still on the rows,
    # off the 2.16 um grid and no longer flush with the core edge.
    set macros {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        lappend macros [list [$inst getName] $inst]
      }
    }
    set inst [lindex [lsort -dictionary -index 0 $macros] 0 1]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y - round(0.27 * $dbu) }]
    $inst setPlacementStatus LOCKED
  }
  lanes_swapped {
    # lane_data[0] and lane_data[32] trade places, so lanes 0 and 1 interleave
    set first [lindex [[$block findBTerm {lane_data[0]}] getBPins] 0]
    set second [lindex [[$block findBTerm {lane_data[32]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    foreach bpin [list $first $second] shape [list $second_shape $first_shape] {
      set status [$bpin getPlacementStatus]
      set bterm [$bpin getBTerm]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$shape
      $bpin setPlacementStatus $status
    }
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
write_db $::env(BAD_ODB)
