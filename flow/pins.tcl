# Pins: lanes on the south edge in lane order, proc_clk north, control and test west
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die dx]) / $dbu }]
set ::die_height [expr { double([$die dy]) / $dbu }]

# Pins sit on the routing tracks of their layer: M5 (vertical, offset 0.012,
# pitch 0.048) on the south and north edges, M4 (horizontal, the same grid) on
# the west edge. This file is sourced inside a procedure, so what the
# procedures below share is global.
set ::track_offset 0.012
set ::track_pitch 0.048
set ::pin_length 0.096

proc snap_to_track { value } {
  expr { $::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch }
}

proc port_names { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if { $names == {} } {
    error "no port matches $pattern"
  }
  lsort -dictionary $names
}

proc place_on_edge { edge name position } {
  set position [snap_to_track $position]
  if { $edge == "south" } {
    place_pin -pin_name $name -layer M5 -location [list $position [expr { $::pin_length / 2 }]] \
      -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
  } elseif { $edge == "north" } {
    place_pin -pin_name $name -layer M5 -location [list $position [expr { $::die_height - $::pin_length / 2 }]] \
      -pin_size [list 0.024 $::pin_length] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M4 -location [list [expr { $::pin_length / 2 }] $position] \
      -pin_size [list $::pin_length 0.024] -force_to_die_boundary
  }
}

# lane groups
# Each lane owns an eighth of the south edge, with its 60 inputs and its lock
# output spread evenly inside the middle 90% of that slot, so that fe_clk finds
# room at the centre.
set lane_buses {lane_data lane_edge lane_tie lane_amp lane_phase lane_valid lane_lock}
foreach bus $lane_buses {
  set bits($bus) [port_names "$bus\[*\]"]
  if { [llength $bits($bus)] % 8 != 0 } {
    error "$bus has [llength $bits($bus)] bits, not a multiple of 8 lanes"
  }
}
set slot [expr { $die_width / 8 }]
for { set lane 0 } { $lane < 8 } { incr lane } {
  set group {}
  foreach bus $lane_buses {
    set width [expr { [llength $bits($bus)] / 8 }]
    lappend group {*}[lrange $bits($bus) [expr { $lane * $width }] [expr { ($lane + 1) * $width - 1 }]]
  }
  set start [expr { ($lane + 0.05) * $slot }]
  set step [expr { 0.9 * $slot / ([llength $group] - 1) }]
  set index 0
  foreach name $group {
    place_on_edge south $name [expr { $start + $index * $step }]
    incr index
  }
}

# clocks of the fast domains
place_on_edge south fe_clk [expr { $die_width / 2 }]
place_on_edge north proc_clk [expr { $die_width / 2 }]

# west edge, from south to north
# Scan and test pins come first, near the lanes, then the host port with its
# clock and reset, and the acquisition pins last, next to the SRAM row.
set west {}
foreach chain [port_names {scan_in[*]}] {
  lappend west $chain [string map {scan_in scan_out} $chain]
}
lappend west scan_en scan_mode scan_capture_fe scan_capture_proc scan_clk fe_rst_n
lappend west host_clk host_rst_n host_req host_write host_ack
foreach bus {host_addr host_wdata host_rdata} {
  lappend west {*}[port_names "$bus\[*\]"]
}
lappend west proc_rst_n acq_arm acq_stop acq_done

set west_low [expr { 0.05 * $::die_height }]
set west_step [expr { 0.9 * $::die_height / ([llength $west] - 1) }]
set index 0
foreach name $west {
  place_on_edge west $name [expr { $west_low + $index * $west_step }]
  incr index
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] == "NONE" || [$bterm getFirstPinPlacementStatus] == "UNPLACED" } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  error "ports without a place: $unplaced"
}
