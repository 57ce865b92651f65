# Clock tree, after: SRAM clock pins onto their bank's leaves, then constraints and repair
set block [ord::get_db_block]

# The leaf chosen is that of the bank's flop nearest to the SRAM's pins, so the SRAM
# shares the arrival of the registers that feed it.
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
  [$inst findITerm $pin] connect $best_net
}
puts "cts_post: [llength $::sram_clock_pins] SRAM clock pins on register leaves"

# constraints against the built tree
set ::clock_tree_built 1
source $::env(KLUANG_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
