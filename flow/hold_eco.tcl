# Hold ECO on the routed block, between the flow's 6_1_fill and its final report
#   DATABASE=6_1_fill.odb openroad -exit -no_init flow/hold_eco.tcl
#
# Each listed cell takes its RVT twin, whose footprint and pins are the same, so
# placement and wires stay as they are and the router has nothing to redo. The list
# names cells of the flow's own layout of rtl/. If a cell is missing or has another
# master, the flow has changed under the list, and the stage stops for the list to be
# made again from that layout's sign-off. Names are as the database holds them, with
# the brackets of a flattened name escaped.

# SRAM read enable of slot 6, bank B
# Sign-off of release 2.1's first layout (run r20) had ren_in 1.8 ps short of hold at
# FF: the SRAM's rclk comes 20 ps after the launching flop's clock and the path is that
# flop and one inverter. Both slower twins give +13.7 ps in sign-off's own timing, and
# the paths through them keep more than 620 ps of setup at SS.
set swaps {
  _41857_                                                 INVx1_ASAP7_75t_L  INVx1_ASAP7_75t_R
  {u_proc_core.g_slot\[6\].u_bank_b.address_read$_SDFF_PN0_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

foreach {name before after} $swaps {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "hold_eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if { $master ne $before } {
    error "hold_eco: $name is $master, $before expected"
  }
  set twin [$db findMaster $after]
  if { $twin eq "NULL" } {
    error "hold_eco: no master $after"
  }
  if { ![$inst swapMaster $twin] } {
    error "hold_eco: $name did not take $after"
  }
  puts "hold_eco: $name $before -> $after"
}

write_db $::env(DATABASE)
