# Insertion delay and skew of fe_clk and proc_clk, at one corner, in func mode.
#
#   openroad -exit -no_init scripts/clock_tree.tcl
#     DATABASE=x.odb   a database with a built tree
#     CORNER=slow|fast the one corner loaded in this session
#     SPEF=file        parasitics of that corner (a routed database); without it,
#                      wires are estimated from placement
#     REPORT=file      where the figures go (optional)
#     EDIT=file.tcl    sourced after the database is read (tests only: a bad input)
#
# Targets, from the specification's clock plan (doc/plan.rst, Clocks): insertion delay
# at most 350 ps from the clock port through the controller to every sink, and skew at
# most 80 ps within each of fe and proc, SRAM clock pins included. A sink's arrival is
# its late rising arrival under func.sdc with propagated clocks, the SDC's late derate
# included. The sinks of a domain are every register clock pin and SRAM clock pin that
# its clock reaches behind its controller. The controller's own registers (pulse
# counter, synchronizers), which the free-running clock reaches ahead of the gates,
# are the tree's root logic: they are counted and their arrival is printed, but they
# are not judged.
#
# Exit status: 0 when both targets hold in both domains, 1 when a target is missed,
# 2 when the measurement can't be made (no database, no sinks, an unknown corner).

set insertion_limit 350.0
set skew_limit 80.0

proc cannot { message } {
  puts "clock_tree: cannot measure: $message"
  exit 2
}

foreach name {DATABASE CORNER} {
  if { ![info exists ::env($name)] } {
    cannot "$name is not set"
  }
}
set database $::env(DATABASE)
set corner $::env(CORNER)
if { $corner ni {slow fast} } {
  cannot "unknown corner $corner"
}
if { ![file exists $database] } {
  cannot "no database $database"
}

set ::library_corners [list $corner]
source [file join [file dirname [info script]] read_libraries.tcl]
read_db $database
source [file join [file dirname [info script]] .. flow layer_rc.tcl]
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. constraints func.sdc]
set_propagated_clock [all_clocks]
if { [info exists ::env(SPEF)] } {
  if { ![file exists $::env(SPEF)] } {
    cannot "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# sinks: register clock pins and SRAM clock pins
set sinks [all_registers -clock_pins]
foreach sram [get_cells -filter "ref_name == fakeregfile_128x64"] {
  foreach pin {rclk wclk} {
    lappend sinks [get_pins -of_objects $sram -filter "name == $pin"]
  }
}

set lines [list "clock tree at $corner, func mode, $parasitics, database [file tail $database]"]
set missed 0
foreach clock {fe_clk proc_clk} {
  set count 0
  set root_count 0
  set root_latest -1e9
  set latest -1e9
  set earliest 1e9
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if { [lsearch -exact [lmap c $clocks { get_name $c }] $clock] < 0 } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" || ![string is double $arrival] } {
      cannot "no arrival at [get_full_name $pin]"
    }
    if { [regexp {^u_(fe|proc|host)_clock[./]} [get_full_name $pin]] } {
      incr root_count
      set root_latest [expr { max($root_latest, $arrival) }]
      continue
    }
    incr count
    if { $arrival > $latest } {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if { $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if { $count == 0 } {
    cannot "no sink of $clock"
  }
  set skew [expr { $latest - $earliest }]
  set verdict [expr { $latest <= $insertion_limit && $skew <= $skew_limit ? "met" : "MISSED" }]
  if { $verdict ne "met" } {
    set missed 1
  }
  lappend lines [format "%-8s %-5s sinks %5d  insertion %6.1f ps (limit %.0f)  earliest %6.1f  skew %6.1f ps (limit %.0f)  %s" \
    $clock $corner $count $latest $insertion_limit $earliest $skew $skew_limit $verdict]
  lappend lines "         latest   $latest_pin"
  lappend lines "         earliest $earliest_pin"
  if { $root_count > 0 } {
    lappend lines [format "         controller registers %d, latest at %.1f ps (not judged)" $root_count $root_latest]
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
exit $missed
