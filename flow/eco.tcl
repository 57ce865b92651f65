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
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose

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
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

global_route -end_incremental

# detailed route of the touched nets
# In run r07 the router stopped with DRT-1231 (a pin without an access point) on scan
# flop pins that the ECO had not touched: the routed wires around them cover every
# access point. Those wires come off, those of the nets whose global route passes
# within a micron of the cell on M1 to M3, and the route starts again. Clock nets keep
# their wires unless they serve the cell, since rerouting the trunks from their guides
# left 60 violations against the rails in r07.
proc route_wires_near { block inst_name } {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "eco: DRT-1231 names no instance $inst_name"
  }
  set margin [expr { [$block getDbUnitsPerMicron] }]
  set box [$inst getBBox]
  set left [expr { [$box xMin] - $margin }]
  set right [expr { [$box xMax] + $margin }]
  set bottom [expr { [$box yMin] - $margin }]
  set top [expr { [$box yMax] + $margin }]
  set own {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set own [[$iterm getNet] getName] 1
    }
  }
  set count 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    if { [$net getSigType] eq "CLOCK" && ![dict exists $own [$net getName]] } {
      continue
    }
    set near [dict exists $own [$net getName]]
    foreach guide [$net getGuides] {
      if { $near } {
        break
      }
      if { [[$guide getLayer] getName] ni {M1 M2 M3} } {
        continue
      }
      set g [$guide getBox]
      if { [$g xMin] < $right && $left < [$g xMax] && [$g yMin] < $top && $bottom < [$g yMax] } {
        set near 1
      }
    }
    if { $near } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

set log [file join $::env(LOG_DIR) eco.log]
set cleared {}
set attempts 4
for { set attempt 1 } { 1 } { incr attempt } {
  if { ![catch { detailed_route -output_drc $eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
    break
  }
  set text $message
  if { [file exists $log] } {
    set channel [open $log]
    append text "\n" [read $channel]
    close $channel
  }
  set pins [lsort -unique [regexp -all -inline {Pin (\S+) does not have access point} $text]]
  set instances {}
  foreach {match pin} $pins {
    regsub {/[^/]+$} $pin {} name
    if { [lsearch -exact $cleared $name] < 0 } {
      lappend instances $name
    }
  }
  if { $attempt >= $attempts || ![llength $instances] } {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  foreach name $instances {
    set count [route_wires_near $block $name]
    lappend cleared $name
    puts "eco: DRT-1231 at $name; $count nets around it routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
