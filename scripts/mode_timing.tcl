# Setup and hold slack of one mode per clock on a placed or routed database, at SS and FF.
# openroad -exit scripts/mode_timing.tcl with DATABASE=... MODE=func|shift|capture [REPORT=file]
# One session a mode, because constraints and case analysis of a mode stay set once read.
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM
set database $::env(DATABASE)
set modes $::env(MODE)

proc fail { message } {
  puts "mode_timing: $message"
  exit 1
}

if { ![file exists $database] } {
  fail "no database $database"
}

# corners
define_corners slow fast
foreach vt {L SL R} {
  set flavour [dict get {L LVT SL SLVT R RVT} $vt]
  foreach {corner tag} {slow SS fast FF} {
    foreach group {AO INVBUF OA SIMPLE} {
      # the platform's own dated views, as the flow reads them
      set file [lsearch -all -inline -not [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz] *_250407.*]
      if { [llength $file] != 1 } {
        fail "no single $group $flavour $tag Liberty"
      }
      read_liberty -corner $corner [lindex $file 0]
    }
    read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib] 0]
  }
}
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $database
source $platform/setRC.tcl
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
  estimate_parasitics -placement
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {corner check} {slow max fast min slow min} {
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
