# ECO on the routed block: slew, controller register clocks and hold repaired on
# extracted parasitics, only the touched nets routed again, written as 6_1_fill.odb of
# the flow variant eco.
#
# The repairs read the final SPEF of each corner, sign-off's own extraction when
# ECO_SPEF_DIR names its parasitics folder (SS.spef and FF.spef), else the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
# The session starts from the synthesis SDC, which names no reference pin: with the
# final SDC's reference pins loaded, sourcing the project's SDC again crashed the
# timer (signal 11 in enqueueRefPinInputDelays, on run r08).
load_design 6_final.odb 1_synth.sdc
set block [ord::get_db_block]
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] eco]
file mkdir $eco_results $eco_reports

# The flow's routing layers: signals M2 to M7, clocks M5 to M7. The floorplan stage
# sets them, and a new session would otherwise route on every layer.
source $::env(FASTROUTE_TCL)

# constraints against the built tree, as the clock tree stage reads them
set ::clock_tree_built 1
source $::env(KLUANG_SDC)
set_propagated_clock [all_clocks]

foreach {corner name} {slow SS fast FF} {
  if { [info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" } {
    set spef [file join $::env(ECO_SPEF_DIR) $name.spef]
  } else {
    set spef $::env(RESULTS_DIR)/6_final.spef
  }
  if { ![file exists $spef] } {
    error "eco: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# cells before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# functional change
# ECO_EDITS names the edits that scripts/eco/cone_diff.py found between the start
# layout's netlist and that of the changed RTL.
set ::eco_removed {}
set ::eco_nets {}
if { [info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne "" } {
  source [file join [file dirname $::env(DESIGN_CONFIG)] eco_edits.tcl]
}

# controller register clocks
# Registers far from their controller's clock buffer go beside it, where the
# legalizer finds them a site (clock_roots.tcl fixes them there in new layouts).
set register_buffer_master BUFx12f_ASAP7_75t_L
set register_reach 6.0
set dbu [$block getDbUnitsPerMicron]
foreach controller {u_fe_clock u_proc_clock u_host_clock} {
  set buffer [$block findInst ${controller}_register_clock_buffer]
  if { $buffer eq "NULL" } {
    error "eco: no register clock buffer for $controller"
  }
  if { [[$buffer getMaster] getName] ne $register_buffer_master } {
    replace_cell [get_cells ${controller}_register_clock_buffer] $register_buffer_master
    # The wider cell overlaps the fixed OR beside it, so it is freed for legalization.
    $buffer setPlacementStatus PLACED
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set moved 0
  foreach iterm [[$block findNet ${controller}_register_clock] getITerms] {
    set inst [$iterm getInst]
    if { $inst eq $buffer } {
      continue
    }
    # Registers that the flow fixed beside their buffer (clock_roots.tcl) stay, and so
    # do the registers that a functional change put in their place.
    if { [$inst isFixed] || ![dict exists $before [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { hypot($x - $buffer_x, $y - $buffer_y) > $register_reach * $dbu } {
      $inst setLocation $buffer_x $buffer_y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  puts "eco: $moved registers of $controller moved beside their clock buffer"
}

# slew and load, with the flow's margin
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10 -cap_margin 10 -verbose

# hold
# HB delay cells serve hold repair here too (flow/cts_post.tcl).
unset_dont_use [get_lib_cells HB*]
# A functional change starts from a layout that sign-off passed, so it repairs to
# sign-off's own bar: a margin there added hold buffers across the die, far from the
# change, whose wires the router then had to fit among routed nets (run r11, first try).
if { [llength $::eco_removed] } {
  set hold_margin 0
} else {
  set hold_margin 8
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5 -verbose

# Only new, resized and moved cells may move. In the first ECO run (r07) the legalizer
# shifted their neighbours, and the router then found a scan flop's SE pin without access.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
       [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# DFFASRHQNx1 has its set and reset pins and an obstruction on M2. Beside a routed
# neighbour, the router kept the neighbour's pin access through that metal and left
# shorts that no reroute removed (run r11, third try: 98 violations, the same count
# after each of three reroutes). New cells therefore keep four sites clear on each side.
set new_cells {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend new_cells [$inst getName]
  }
}
if { [llength $::eco_removed] && [llength $new_cells] } {
  set_placement_padding -instances [get_cells $new_cells] -left 4 -right 4
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# detailed route
# Routing only the touched nets among the start layout's wires did not converge: five
# tries in run r11 left 98 to 733 violations, all within 20 um of the controllers,
# where the new DFFASRHQNx1 registers (set and reset pins and an obstruction on M2)
# land in the densest M2 of the block, beside the clock roots. Each try that took up
# more nets round them did worse, and the count stopped falling after the first
# iterations, so the search and repair had no room to move the wires that it kept.
# Every signal and clock net therefore loses its wires here, and the router starts
# again from the global routes, as the flow's own route stage does: the start layout's
# guides for every net that the edits left alone, new ones for the touched nets.
# Placement, the clock tree's cells and the supply grid stay as they are.
proc violation_count { report } {
  if { ![file exists $report] } {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

set unrouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "eco: $unrouted nets lose their wires, [dict size $touched] of them touched by the edits"

set report $eco_reports/eco_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set violations [violation_count $report]
puts "eco: detailed route left $violations violations"
if { $violations } {
  error "eco: $violations router violations remain ($report)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
