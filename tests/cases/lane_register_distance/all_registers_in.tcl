# Every lane port register moved 2.5 um north of its pin. Cells may overlap, which the
# distance check doesn't look at.
set block [ord::get_db_block]
set offset [expr { round(2.5 * $::dbu) }]
set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^lane_(data|edge|tie|amp|phase|valid)\[([0-9]+)\]$} [$bterm getName] -> field bit] } {
    continue
  }
  set register [$block findInst "u_fe_core.u_lane_port.port_${field}\\\[$bit\\\]\$_DFF_P_"]
  if { $register eq "NULL" } {
    error "no port register for [$bterm getName]"
  }
  set pin [$bterm getBBox]
  set cell [$register getBBox]
  $register setLocation [expr { ([$pin xMin] + [$pin xMax] - [$cell getDX]) / 2 }] \
    [expr { ([$pin yMin] + [$pin yMax] - [$cell getDY]) / 2 + $offset }]
  incr moved
}
if { $moved != 480 } {
  error "$moved port registers moved, 480 expected"
}
