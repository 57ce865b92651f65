# Bad input for scripts/clock_tree.tcl: one lane port register clocked through eight
# more buffers than its neighbours, which must show as a skew miss in fe_clk
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set flop {}
foreach inst [$block getInsts] {
  if { [string match "u_fe_core.u_lane_port.*" [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
    set flop $inst
    break
  }
}
if { $flop eq {} } {
  error "late_leaf: no lane port register"
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
set location [$flop getLocation]
for { set stage 0 } { $stage < 8 } { incr stage } {
  set buffer [odb::dbInst_create $block $master "late_leaf_buffer_$stage"]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_leaf_net_$stage"]
  [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "late_leaf: [$flop getName] behind eight buffers"
