# Placement summary: cells, utilization, Vt mix and setup slack per clock at the slow corner

# Buffers added by placement and repair join the supply nets here.
global_connect

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set cells 0
set slvt 0
set physical 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
       || [string match DECAP* [$master getName]] } {
    incr physical
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}

set lines {}
lappend lines [format "placed cells            %d (and %d taps)" $cells $physical]
lappend lines [format "cell area               %.1f um2, SRAMs %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
lappend lines [format "utilization             %.1f%%" [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
lappend lines [format "SLVT share              %.1f%% (%d cells)" [expr { 100.0 * $slvt / $cells }] $slvt]

# setup slack per clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -path_delay max -corner slow -group_path_count 1]
  if { $worst == {} } {
    lappend lines [format "%-10s setup        no constrained path" $name]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing [find_timing_paths -path_group $name -path_delay max -corner slow \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  foreach path $failing {
    set tns [expr { $tns + [get_property $path slack] }]
  }
  lappend lines [format "%-10s setup WNS %8.1f ps, TNS %10.1f ps, %d failing endpoints" \
    $name $wns $tns [llength $failing]]
}

set summary [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
