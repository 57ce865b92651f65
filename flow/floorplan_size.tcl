# Die and core from the synthesized netlist: 50% utilization, 3:2, SRAM row on the north edge
# make outline runs it on the RTL freeze synthesis and writes flow/outline.mk, which the
# floorplan then uses for every later run.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area with scan twins
# Every DFFHQN is counted at the area of the SDFH of the same drive, because
# the scan swap after the floorplan replaces them.
set cell_area 0.0
set macro_area 0.0
set flops 0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $name -> drive library] } {
    set master [$db findMaster SDFH$drive$library]
    incr flops
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_height [expr { max($macro_height, double([$master getHeight]) / $dbu) }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $macro_height == 0.0 } {
  error "no SRAM macro in the netlist"
}

# core height
# The macros sit flush with the north core edge, and their origin must lie on
# a 2.16 um grid (8 rows of 0.27 um, 45 M4 tracks of 0.048 um) from the die
# origin. The margins keep the die at exactly 3:2 as well. The rows stop 0.12 um
# below the SRAM top, since 33.6 um is not a whole number of rows.
set utilization 0.50
set grid 2.16
set margin_y $grid
set margin_x [expr { 1.5 * $margin_y }]
set core_target [expr { ($cell_area + $macro_area) / $utilization }]
set height_target [expr { sqrt($core_target / 1.5) }]
set steps [expr { round(($height_target + $margin_y - $macro_height) / $grid) }]
set macro_y [expr { $steps * $grid }]
set core_height [expr { $macro_y + $macro_height - $margin_y }]
set core_width [expr { 1.5 * $core_height }]

# die and core
set core [list $margin_x $margin_y \
  [format %.3f [expr { $margin_x + $core_width }]] [format %.3f [expr { $margin_y + $core_height }]]]
set die [list 0 0 \
  [format %.3f [expr { $core_width + 2 * $margin_x }]] [format %.3f [expr { $core_height + 2 * $margin_y }]]]
set core_area [expr { $core_width * $core_height }]

puts [format "Cell area with scan flops %.1f um2 (%d flops), macros %.1f um2" $cell_area $flops $macro_area]
puts [format "Core %.3f x %.3f um, utilization %.2f%%, SRAM row at y = %.3f um" \
  $core_width $core_height [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $macro_y]
puts "DIE_AREA  = $die"
puts "CORE_AREA = $core"

set output [open $::env(FLOORPLAN_FILE) w]
puts $output "# Outline fixed at RTL freeze, written by flow/floorplan_size.tcl (make outline)"
puts $output "export DIE_AREA = $die"
puts $output "export CORE_AREA = $core"
close $output
