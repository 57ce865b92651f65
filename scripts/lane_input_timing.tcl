# Setup slack at SS of a placed database: per clock, the lane inputs and the port registers' own paths
#   DATABASE=x.odb [SDC=x.sdc] openroad -exit -no_init -threads 2 scripts/lane_input_timing.tcl

proc cannot { message } {
  puts "lane_input_timing: cannot report: $message"
  exit 2
}

if { [catch {
  set database $::env(DATABASE)
  set sdc [file rootname $database].sdc
  if { [info exists ::env(SDC)] } {
    set sdc $::env(SDC)
  }
  foreach file [list $database $sdc] {
    if { ![file exists $file] } {
      cannot "no file $file"
    }
  }
  if { ![info exists ::env(FLOW_HOME)] } {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }
  set ::library_corners slow
  source [file join [file dirname [info script]] read_libraries.tcl]
  read_db $database
  read_sdc $sdc
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  estimate_parasitics -placement

  # per clock
  puts "setup slack at SS, [file tail $database] with [file tail $sdc]"
  foreach clock [all_clocks] {
    set paths [find_timing_paths -path_group [get_name $clock] -path_delay max -corner slow -group_path_count 1]
    if { $paths eq {} } {
      cannot "no setup path on [get_name $clock]"
    }
    puts [format "  %-22s %8.1f ps" [get_name $clock] [get_property [lindex $paths 0] slack]]
  }

  # lane inputs to their port registers
  # The inputs are also timed on scan_clk for shift, with seconds of slack, so only
  # fe_clk's paths are listed.
  set inputs [get_ports {lane_data[*] lane_edge[*] lane_tie[*] lane_amp[*] lane_phase[*] lane_valid[*]}]
  if { [llength $inputs] != 480 } {
    cannot "[llength $inputs] lane inputs, 480 expected"
  }
  set paths [find_timing_paths -from $inputs -path_group fe_clk -path_delay max -corner slow -group_path_count 480 \
    -endpoint_path_count 1 -sort_by_slack]
  if { [llength $paths] != 480 } {
    cannot "[llength $paths] lane input paths, 480 expected"
  }
  puts [format "  %-22s %8.1f ps  (%s)" "lane inputs" [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] startpoint]]]
  foreach path [lrange $paths 1 4] {
    puts [format "  %-22s %8.1f ps  (%s)" "" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]]]
  }

  # paths launched by the port registers
  set registers {}
  foreach path $paths {
    lappend registers {*}[get_cells -of_objects [get_property $path endpoint]]
  }
  set from [find_timing_paths -from $registers -path_group fe_clk -path_delay max -corner slow -group_path_count 1]
  if { $from eq {} } {
    cannot "no path from the port registers"
  }
  puts [format "  %-22s %8.1f ps  (to %s)" "from port registers" [get_property [lindex $from 0] slack] \
    [get_full_name [get_property [lindex $from 0] endpoint]]]
} message] } {
  cannot $message
}
