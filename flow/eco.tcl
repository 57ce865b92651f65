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

# The controllers stand in the densest routing of the block, and in run r11 every try
# that left the new cells there failed to route. Each new cell therefore starts at the
# emptiest spot within 6 um and 8 rows of its first place: the one whose 1 um tiles
# carry the fewest M1 and M2 route guides, then the least cell area within 2 um
# either side and a row above and below, then the nearer one.
set ::guide_tiles {}
set tile [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if { [[$guide getLayer] getName] ni {M1 M2} } {
      continue
    }
    set box [$guide getBox]
    for { set tx [expr { [$box xMin] / $tile }] } { $tx <= ([$box xMax] - 1) / $tile } { incr tx } {
      for { set ty [expr { [$box yMin] / $tile }] } { $ty <= ([$box yMax] - 1) / $tile } { incr ty } {
        dict incr ::guide_tiles "$tx $ty"
      }
    }
  }
}

proc eco_guides_over { block x0 y0 x1 y1 } {
  set tile [$block getDbUnitsPerMicron]
  set count 0
  for { set tx [expr { $x0 / $tile }] } { $tx <= ($x1 - 1) / $tile } { incr tx } {
    for { set ty [expr { $y0 / $tile }] } { $ty <= ($y1 - 1) / $tile } { incr ty } {
      if { [dict exists $::guide_tiles "$tx $ty"] } {
        incr count [dict get $::guide_tiles "$tx $ty"]
      }
    }
  }
  return $count
}

proc eco_emptiest_spot { block inst } {
  set dbu [$block getDbUnitsPerMicron]
  set row [expr { round(0.27 * $dbu) }]
  set step [expr { round(0.216 * $dbu) }]
  set reach_x [expr { round(6.0 * $dbu) }]
  set reach_y [expr { 8 * $row }]
  set margin [expr { round(2.0 * $dbu) }]
  set width [expr { [[$inst getMaster] getWidth] }]
  lassign [$inst getLocation] x0 y0
  set core [$block getCoreArea]
  set boxes {}
  foreach other [$block getInsts] {
    if { $other eq $inst || ![$other isPlaced] } {
      continue
    }
    set box [$other getBBox]
    if { [$box xMax] < $x0 - $reach_x - $margin || [$box xMin] > $x0 + $reach_x + $width + $margin ||
         [$box yMax] < $y0 - $reach_y - $row || [$box yMin] > $y0 + $reach_y + 2 * $row } {
      continue
    }
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  for { set dy [expr { -$reach_y }] } { $dy <= $reach_y } { incr dy $row } {
    for { set dx [expr { -$reach_x }] } { $dx <= $reach_x } { incr dx $step } {
      set x [expr { $x0 + $dx }]
      set y [expr { $y0 + $dy }]
      if { $x < [$core xMin] || $x + $width > [$core xMax] || $y < [$core yMin] || $y + $row > [$core yMax] } {
        continue
      }
      set left [expr { $x - $margin }]
      set right [expr { $x + $width + $margin }]
      set bottom [expr { $y - $row }]
      set top [expr { $y + 2 * $row }]
      set used 0.0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set ox [expr { min($right, $bx1) - max($left, $bx0) }]
        set oy [expr { min($top, $by1) - max($bottom, $by0) }]
        if { $ox > 0 && $oy > 0 } {
          set used [expr { $used + double($ox) * $oy }]
        }
      }
      set guides [eco_guides_over $block $x $y [expr { $x + $width }] [expr { $y + $row }]]
      set score [list $guides $used [expr { abs($dx) + abs($dy) }] $x $y]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0] ||
           ([lindex $score 0] == [lindex $best 0] && ([lindex $score 1] < [lindex $best 1] ||
            ([lindex $score 1] == [lindex $best 1] && [lindex $score 2] < [lindex $best 2]))) } {
        set best $score
      }
    }
  }
  if { $best ne "" } {
    $inst setLocation [lindex $best 3] [lindex $best 4]
  }
}

if { [llength $::eco_removed] } {
  foreach name $new_cells {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    eco_emptiest_spot $block $inst
    lassign [$inst getLocation] nx ny
    puts [format "eco: %s starts at (%.2f, %.2f) um, %.2f um from its first place" $name \
      [expr { $nx / 1000.0 }] [expr { $ny / 1000.0 }] [expr { (abs($nx - $x) + abs($ny - $y)) / 1000.0 }]]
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

# detailed route of the touched nets
# In run r07 the router stopped with DRT-1231 (a pin without an access point) on scan
# flop pins that the ECO had not touched: the routed wires around them cover every
# access point. Those wires come off, those of the nets whose global route passes
# within a micron of the cell on M1 to M3, and the route starts again. Clock nets keep
# their wires unless they serve the cell, since rerouting the trunks from their guides
# left 60 violations against the rails in r07.
proc route_wires_near { block inst_name { reach 1.0 } { layers {M1 M2 M3} } } {
  set inst [$block findInst $inst_name]
  if { $inst eq "NULL" } {
    error "eco: DRT-1231 names no instance $inst_name"
  }
  set margin [expr { round($reach * [$block getDbUnitsPerMicron]) }]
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
      if { [[$guide getLayer] getName] ni $layers } {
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

# Violations that the router leaves are taken up once more: the wires of every net
# that the report names come off, and the route starts again on them. In run r11 the
# first route left 122 violations, all but a few within a few microns of the new cells,
# where the search and repair had stopped improving; routing 642 nets around the new
# cells again from the start, instead, left 733.
proc violation_nets { report } {
  set names {}
  if { ![file exists $report] } {
    return $names
  }
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if { [string match "*srcs:*" $line] } {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        dict set names $name 1
      }
    }
  }
  close $channel
  return [dict keys $names]
}

proc violation_count { report } {
  if { ![file exists $report] } {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Nets whose M1 or M2 route passes over a new cell come off first, clock nets aside.
set cleared_over 0
foreach name $new_cells {
  if { [$block findInst $name] ne "NULL" } {
    incr cleared_over [route_wires_near $block $name 0.2 {M1 M2}]
  }
}
puts "eco: $cleared_over nets over the new cells routed again"

set log [file join $::env(LOG_DIR) eco.log]
set report $eco_reports/eco_route_drc.rpt
set cleared {}
set attempts 4
set retakes 2
for { set attempt 1 } { 1 } { incr attempt } {
  file delete -force $report
  if { ![catch { detailed_route -output_drc $report -droute_end_iter 64 -verbose 1 } message] } {
    set violations [violation_count $report]
    puts "eco: detailed route attempt $attempt left $violations violations"
    if { $violations == 0 } {
      break
    }
    if { $retakes == 0 || $attempt >= $attempts } {
      error "eco: $violations router violations remain after attempt $attempt ($report)"
    }
    incr retakes -1
    set count 0
    file copy -force $report $report.attempt$attempt
    foreach name [violation_nets $report] {
      set net [$block findNet $name]
      # Clock nets keep their wires: routed again, the trunks ran onto the rails.
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "eco: $count nets named in the violations routed again"
    continue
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
