# Every lane port register beside its pin, then the register of lane_data[100] 30 um
# north of it
source [file join [file dirname [info script]] all_registers_in.tcl]
set bterm [$block findBTerm {lane_data[100]}]
set register [$block findInst {u_fe_core.u_lane_port.port_data\[100\]$_DFF_P_}]
if { $register eq "NULL" } {
  error "no port register for lane_data\[100\]"
}
set pin [$bterm getBBox]
set cell [$register getBBox]
$register setLocation [expr { ([$pin xMin] + [$pin xMax] - [$cell getDX]) / 2 }] \
  [expr { ([$pin yMin] + [$pin yMax] - [$cell getDY]) / 2 + round(30.0 * $::dbu) }]
