# SRAM row along the north core edge, in bank order, pairs back to back
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns { value } {
  expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

# The bank wrappers' names put the SRAMs in bank order.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set count [llength $macros]
if { $count == 0 || $count % 2 != 0 } {
  error "expected an even number of SRAMs, found $count"
}
set pairs [expr { $count / 2 }]
set master [[lindex $macros 0 1] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# row height
# The row's origin must lie on the 2.16 um grid of rows and M4 tracks, counted
# from the die origin. The SRAM is 33.6 um tall, not a whole number of 0.27 um
# rows, so its top stands 0.12 um above the last row, at the north edge of the
# core area that the floorplan was given.
set grid 2.16
set row_pitch 0.27
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set rows_top [microns [$core yMax]]
set row_y [expr { ceil(($rows_top - $height) / $grid - 1e-6) * $grid }]
if { $row_y + $height - $rows_top >= $row_pitch } {
  error [format "no grid position puts the SRAM top within a row of the core top (%.3f um)" $rows_top]
}

# channels
# Each pair has its pins on the outside, so a channel between two pairs serves
# two pin edges and one at the core edge serves one. The edge channels get half
# the share of an inner channel, and at least 6 um. They are planned two sites
# wider, since the SRAMs are snapped to the site grid.
set minimum_channel 6.0
set site 0.054
set free [expr { $core_right - $core_left - $count * $width }]
set edge_channel [expr { max($minimum_channel + 2 * $site, $free / (2.0 * $pairs)) }]
if { $pairs > 1 } {
  set inner_channel [expr { ($free - 2 * $edge_channel) / ($pairs - 1) }]
} else {
  set inner_channel $edge_channel
}
if { $inner_channel < $minimum_channel } {
  error [format "SRAM row does not fit: inner channels of %.2f um, below %.1f um" $inner_channel $minimum_channel]
}
puts [format "SRAM row: %d pairs at y = %.3f um, channels %.2f um at the core edges and %.2f um between pairs" \
  $pairs $row_y $edge_channel $inner_channel]

# placement
# The left SRAM of a pair is R0 with its pins west, the right one MY with its
# pins east, and their pinless edges abut. x is on the site grid of the rows.
# The SRAMs are placed through the database because place_macro keeps them
# inside the rows, and the row's top stands above the last row.
set pitch [expr { 2 * $width + $inner_channel }]
for { set pair 0 } { $pair < $pairs } { incr pair } {
  set x [expr { $core_left + $edge_channel + $pair * $pitch }]
  set x [expr { $core_left + round(($x - $core_left) / $site) * $site }]
  foreach side {0 1} orientation {R0 MY} {
    set inst [lindex $macros [expr { 2 * $pair + $side }] 1]
    set left [format %.3f [expr { $x + $side * $width }]]
    $inst setOrient $orientation
    $inst setLocation [expr { round($left * $dbu) }] [expr { round($row_y * $dbu) }]
    $inst setPlacementStatus LOCKED
    puts [format "  %-48s %s x = %8.3f y = %8.3f" [$inst getName] $orientation $left $row_y]
  }
}

# keep-outs and channel mouths
# A database halo is one box around the instance and cannot leave out the
# abutted edges, so the keep-outs are hard placement blockages on the pin edges
# and under each pair. The tapcell step also cuts the rows there
# (MACRO_ROWS_HALO_X and _Y). The soft blockages keep global placement out of
# the lowest part of each channel, where every SRAM net leaves it, and leave
# the rest of the channel to the bank logic.
set pin_halo 1.08
set south_halo 0.54
set mouth_depth [expr { 4 * $grid }]
set sram_top [expr { $row_y + $height }]
proc blockage { left bottom right top } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBlockage_create [ord::get_db_block] [expr { round($left * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($right * $dbu) }] [expr { round($top * $dbu) }]
}
set channels {}
for { set pair 0 } { $pair < $pairs } { incr pair } {
  set west_edge [microns [[[lindex $macros [expr { 2 * $pair }] 1] getBBox] xMin]]
  set east_edge [microns [[[lindex $macros [expr { 2 * $pair + 1 }] 1] getBBox] xMax]]
  blockage [expr { $west_edge - $pin_halo }] [expr { $row_y - $south_halo }] $west_edge $sram_top
  blockage $east_edge [expr { $row_y - $south_halo }] [expr { $east_edge + $pin_halo }] $sram_top
  blockage $west_edge [expr { $row_y - $south_halo }] $east_edge $row_y
  lappend channels $west_edge $east_edge
}
set channels [linsert $channels 0 $core_left]
lappend channels $core_right
foreach {channel_left channel_right} $channels {
  set mouth [blockage $channel_left [expr { $row_y - $south_halo }] $channel_right [expr { $row_y + $mouth_depth }]]
  $mouth setSoft
}
puts "SRAM row: keep-outs of $pin_halo um on the pin edges, [expr { [llength $channels] / 2 }] soft blockages over the channel mouths"
