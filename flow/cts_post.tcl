# Clock tree, after: SRAM clock pins onto branches of their own, then constraints and repair
set block [ord::get_db_block]

# Each SRAM clock pin loads 25 fF, as much as fifty flops, so hung straight on a leaf
# the pins slowed it by about 50 ps (run r04), and one buffer for both pins of an SRAM
# still arrived 30 ps after the flops (run r05). Each pin gets a buffer of its own, of
# the same cell as the leaf buffer of its bank's nearest flop and fed from that leaf
# buffer's input net: the SRAM then sits at the depth of the registers that feed it.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry name pin root_name
  set inst [$block findInst $name]
  set bank [string range $name 0 [expr { [string first ".u_sram" $name] - 1 }]]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set best_net NULL
  set best_distance -1
  foreach flop [$block getInsts] {
    if { [string first "${bank}." [$flop getName]] != 0 } {
      continue
    }
    set clock [$flop findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
      continue
    }
    set location [$flop getLocation]
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best_distance $distance
      set best_net [$clock getNet]
    }
  }
  if { $best_net eq "NULL" } {
    error "no clocked flop of $bank for $name/$pin"
  }
  set leaf_driver [$best_net getFirstOutput]
  if { $leaf_driver eq "NULL" } {
    error "leaf net [$best_net getName] of $name/$pin has no driver"
  }
  set leaf [$leaf_driver getInst]
  set leaf_master [$leaf getMaster]
  if { ![string match BUF* [$leaf_master getName]] } {
    error "leaf net [$best_net getName] of $name/$pin is driven by [$leaf getName] ([$leaf_master getName]), not a clock buffer"
  }
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$inst findITerm $pin] connect $net
  # beside the pin, left of the macro; legalized below
  $buffer setLocation [expr { [$pin_box xMin] - 3 * [$leaf_master getWidth] }] [expr { $pin_y - [$leaf_master getHeight] / 2 }]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts_post: $index SRAM clock pins on buffers of their own"
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
source $::env(KLUANG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_clk at one mean arrival in every domain; the port budgets of the test modes are
# then set again against the balanced tree
source [file join [file dirname [info script]] scan_clock_balance.tcl]
if { $::scan_clock_balance_buffers > 0 } {
  source $::env(KLUANG_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# The platform bars every *xp* cell for pin access, which also bars the HB delay
# cells. Hold repair at the SRAM inputs and the lane port registers needs them:
# one HB cell replaces two or three plain buffers there.
unset_dont_use [get_lib_cells HB*]
write_db $::env(RESULTS_DIR)/4_1_tree.odb

repair_design_helper
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_connect

# spare cells for metal-only fixes, placed into the finished tree's placement
source [file join [file dirname [info script]] spare_groups.tcl]
