# Worst setup and hold slack of every port, on the flat layout or on a top around the timing model
# openroad -exit port_slack.tcl, driven by check_lib.py through LIB_* variables
proc fail {message} {
  puts "port_slack: $message"
  exit 1
}

foreach name {LIB_LIBERTY LIB_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set stream [open $::env(LIB_LIBERTY)]
set libraries [split [string trim [read $stream]] \n]
close $stream

# design
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
if {[info exists ::env(LIB_ODB)]} {
  read_db $::env(LIB_ODB)
} else {
  foreach lef $::env(LIB_LEF) {
    read_lef $lef
  }
  read_verilog $::env(LIB_NETLIST)
  link_design $::env(LIB_TOP)
}

# constraints, with sign-off's own settings
read_sdc $::env(LIB_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

if {[info exists ::env(LIB_SPEF)]} {
  read_spef $::env(LIB_SPEF)
}

# worst slack of the ends, and whether that end is a path delay bound or a check
proc worst {ends} {
  set result {}
  foreach end $ends {
    if {$result eq "" || [$end slack] < [lindex $result 0]} {
      set result [list [$end slack] [expr {[$end is_path_delay] ? "bound" : "check"}]]
    }
  }
  return $result
}

set stream [open $::env(LIB_RESULT).new w]
foreach side {max min} {
  puts $stream [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
}

# clock arrival at the reference pins, rising edge, in ps
set_cmd_units -time ns
if {[info exists ::env(LIB_REFERENCES)]} {
  set handle [open $::env(LIB_REFERENCES)]
  set references [split [string trim [read $handle]] \n]
  close $handle
  foreach name $references {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      fail "no reference pin $name"
    }
    set arrivals {}
    foreach side {max min} {
      set arrival [get_property $pin arrival_${side}_rise]
      if {![string is double -strict $arrival]} {
        fail "no clock arrival at $name"
      }
      lappend arrivals [expr {$arrival * 1e3}]
    }
    puts $stream [format "reference\t%s\t%.6f\t%.6f" $name {*}$arrivals]
  }
}

# ports
set sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set sources [get_full_name $pin] 1
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input" && ![dict exists $sources $name]} {
    set option -from
  } elseif {$direction eq "output"} {
    set option -to
  } else {
    continue
  }
  foreach side {max min} {
    lassign [worst [sta::find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]] slack kind
    if {$slack ne "" && $slack < 1e-6} {
      puts $stream [format "port\t%s\t%s\t%s\t%.6f\t%s" $name $direction $side [expr {$slack * 1e9}] $kind]
    }
  }
}
puts $stream "end"
close $stream
file rename -force $::env(LIB_RESULT).new $::env(LIB_RESULT)
