# Flow checks on the placed design: every endpoint constrained, every constraint
# matching something, macros legal and every supply pin connected.
# openroad -exit scripts/check_placed.tcl with DATABASE=... [SDC=constraints/flow.sdc]
set failures 0
proc fail { message } {
  global failures
  puts "check_placed: FAIL $message"
  incr failures
}

set database $::env(DATABASE)
if { ![file exists $database] } {
  puts "check_placed: FAIL no database $database"
  exit 1
}
set sdc [expr { [info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname [info script]] .. constraints flow.sdc] }]

source [file join [file dirname [info script]] read_libraries.tcl]
read_db $database
source [file join [file dirname [info script]] .. flow layer_rc.tcl]

# constraints that match nothing
# The SDC's messages are captured, and any warning or error among them fails the check.
utl::teeStringBegin
set status [catch { source $sdc } message]
set text [utl::teeStringEnd]
if { $status } {
  fail "the SDC does not read: $message"
}
foreach line [split $text "\n"] {
  if { [regexp {^\[(WARNING|ERROR)} $line] } {
    fail "SDC: $line"
  }
}

# unconstrained endpoints
# Registers reached by a functional clock and scan_clk at once are the flow SDC's
# intent, so multiple clocks are not checked. An endpoint that OpenSTA lists as
# unconstrained but that a set_max_delay bounds (an asynchronous input) passes.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set text [utl::teeStringEnd]
set listing ""
foreach line [split $text "\n"] {
  if { [regexp {^Warning: There (is|are) [0-9]+ (.*)\.$} $line match verb what] } {
    set listing $what
    if { ![string match "unconstrained endpoint*" $what] } {
      fail "check_setup: $line"
    }
    continue
  }
  if { $listing ne "" && [regexp {^\s+(\S+)$} $line match pin] } {
    if { ![string match "unconstrained endpoint*" $listing] } {
      continue
    }
    set endpoint [get_pins -quiet $pin]
    if { $endpoint == {} } {
      set endpoint [get_ports -quiet $pin]
    }
    if { $endpoint == {} } {
      fail "unconstrained endpoint $pin"
      continue
    }
    set paths [find_timing_paths -to $endpoint -path_delay max]
    if { $paths == {} || [get_property [lindex $paths 0] slack] eq "INF" } {
      fail "unconstrained endpoint $pin"
    }
  }
}

# macros and cells legal
if { [catch { check_placement -verbose } message] } {
  fail "check_placement: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    fail "macro [$inst getName] lies outside the die"
  }
  if { ![$inst isFixed] } {
    fail "macro [$inst getName] is not fixed"
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "power grid of $net: $message"
  }
}

if { $failures } {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: PASS"
