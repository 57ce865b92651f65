# Setup and hold slack of one mode per clock on a placed or routed database, at one corner.
# openroad -exit scripts/mode_timing.tcl with DATABASE=... MODE=func|shift|capture
#   CORNER=slow|fast [SPEF=file] [PROPAGATED=1] [REPORT=file]
# One session a mode and corner, because constraints and case analysis of a mode stay set
# once read, and with both corners loaded the port budgets that follow the tree mix them.
set database $::env(DATABASE)
set modes $::env(MODE)
set corner $::env(CORNER)

proc fail { message } {
  puts "mode_timing: $message"
  exit 1
}

if { ![file exists $database] } {
  fail "no database $database"
}

set ::library_corners [list $corner]
source [file join [file dirname [info script]] read_libraries.tcl]
read_db $database
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

set lines {}
foreach mode $modes {
  set sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
  if { ![file exists $sdc] } {
    fail "no SDC for mode $mode"
  }
  if { [info exists ::env(PROPAGATED)] } {
    set ::clock_tree_built 1
  }
  source $sdc
  if { [info exists ::env(PROPAGATED)] } {
    set_propagated_clock [all_clocks]
  }
  if { [info exists ::env(SPEF)] } {
    read_spef $::env(SPEF)
  } else {
    estimate_parasitics -placement
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach check {max min} {
      set paths [find_timing_paths -path_group $name -path_delay $check -corner $corner -group_path_count 1]
      if { $paths == {} } {
        lappend lines [format "%-8s %-9s %-5s %-5s no path" $mode $name $corner [dict get {max setup min hold} $check]]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set failing [llength [find_timing_paths -path_group $name -path_delay $check -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
      lappend lines [format "%-8s %-9s %-5s %-5s WNS %8.1f ps  failing endpoints %d" $mode $name $corner \
        [dict get {max setup min hold} $check] $slack $failing]
    }
  }
}

foreach line $lines {
  puts $line
}
if { [info exists ::env(REPORT)] } {
  set report [open $::env(REPORT) w]
  puts $report [join $lines "\n"]
  close $report
}
