# ECO on the routed block: hold repair on extracted parasitics and stronger clock buffers for
# the controllers' own registers, written as 6_1_fill.odb of the flow variant eco.
#
# The first sign-off run (r06) found hold misses of up to 12 ps at SS, TT and FF on SRAM
# read addresses and one lane port register, with extracted parasitics, where the flow's
# repair had left 5 ps against its estimates. With the final SPEF read here, the repair
# sees signoff's figures (-8.956 ps at the worst SRAM address), so 8 ps of margin covers
# the rerouted nets. It also found a 74 ps clock slew at TT
# (limit 60) on the proc controller's registers, behind their BUFx4.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set eco_results [file join [file dirname $::env(RESULTS_DIR)] eco]
set eco_reports [file join [file dirname $::env(REPORTS_DIR)] eco]
file mkdir $eco_results $eco_reports

set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# cells before the edits
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# controller register clocks
foreach controller {u_fe_clock u_proc_clock u_host_clock} {
  set buffer [get_cells ${controller}_register_clock_buffer]
  if { $buffer eq "" } {
    error "eco: no register clock buffer for $controller"
  }
  replace_cell $buffer BUFx12f_ASAP7_75t_L
  # The wider cell overlaps the fixed OR beside it, so it is freed for legalization.
  [$block findInst ${controller}_register_clock_buffer] setPlacementStatus PLACED
}

# hold
# HB delay cells serve hold repair here too (flow/cts_post.tcl).
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose

# Only new and resized cells may move. In the first ECO run (r07) the legalizer shifted
# their neighbours, and the router then found a scan flop's SE pin without access.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
       [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName] } {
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

# A pin that the router finds without an access point (DRT-1231) stopped every
# incremental route of run r07, on scan flop pins of nets that the ECO had not
# touched, also after those nets' wires were taken off. The route then starts again
# from the global route's guides with every signal wire taken off, which the routed
# wires can no longer block.
if { [catch { detailed_route -output_drc $eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1 } message] } {
  set text $message
  set log [file join $::env(LOG_DIR) eco.log]
  if { [file exists $log] } {
    set channel [open $log]
    append text "\n" [read $channel]
    close $channel
  }
  if { ![regexp {DRT-1231} $text] } {
    error "eco: detailed route failed: $message"
  }
  set stripped 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  puts "eco: DRT-1231 in the incremental route; $stripped nets routed again from their guides"
  detailed_route -output_drc $eco_reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_results/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/6_1_fill.sdc
