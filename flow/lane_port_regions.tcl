# Lane port registers in placement regions along the south edge, beside their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buses {lane_data lane_edge lane_tie lane_amp lane_phase lane_valid}

# region size
# Each region holds the registers of up to 15 adjacent pins (about 5 um of edge) and
# reaches 16 rows into the core, so a register anywhere in it is at most about 12 um
# from its pin.
set group_size 15
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set depth [expr { 16 * $row_height }]

# buffers and registers from the Liberty
set buffer_masters [dict create]
foreach cell [get_lib_cells */*] {
  if { [get_property $cell is_buffer] } {
    dict set buffer_masters [get_name $cell] 1
  }
}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# port registers and the buffers in front of them
set pins {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if { ![regexp {^([a-z_]+)\[[0-9]+\]$} $port -> bus] || [lsearch -exact $buses $bus] < 0 } {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]

  set members {}
  set nets [list [$bterm getNet]]
  set seen [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $registers [$inst getName]] } {
        lappend members $inst
      } elseif { [dict exists $buffer_masters [[$inst getMaster] getName]] } {
        lappend members $inst
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  if { [llength $members] == 0 } {
    error "lane port regions: $port reaches no register through buffers"
  }
  lappend pins [list $port $pin_x $members]
}
if { [llength $pins] != 480 } {
  error "lane port regions: [llength $pins] lane input pins, 480 expected"
}

# regions
# Groups follow the pin order along the edge. A region stops halfway to the next
# group's first pin, so neighbouring regions never overlap, and it never crosses
# into the gap between two lanes, where the fe_clk gates stand.
set pins [lsort -integer -index 1 $pins]
set lane_slot [expr { [[$block getDieArea] dx] / 8 }]
set groups {}
set group {}
foreach pin $pins {
  set lane [expr { [lindex $pin 1] / $lane_slot }]
  if { [llength $group] == $group_size || ([llength $group] > 0 && $lane != $group_lane) } {
    lappend groups $group
    set group {}
  }
  set group_lane $lane
  lappend group $pin
}
lappend groups $group

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set y_low [$core yMin]
set y_high [expr { $y_low + $depth }]
set placed 0
for { set index 0 } { $index < [llength $groups] } { incr index } {
  set group [lindex $groups $index]
  set first_x [lindex $group 0 1]
  set last_x [lindex $group end 1]
  set x_low [expr { $first_x - $site_width * 4 }]
  set x_high [expr { $last_x + $site_width * 4 }]
  if { $index > 0 } {
    set previous [lindex $groups [expr { $index - 1 }] end 1]
    set x_low [expr { max($x_low, ($previous + $first_x) / 2) }]
  }
  if { $index < [llength $groups] - 1 } {
    set next [lindex $groups [expr { $index + 1 }] 0 1]
    set x_high [expr { min($x_high, ($last_x + $next) / 2) }]
  }
  set x_low [expr { [$core xMin] + ($x_low - [$core xMin]) / $site_width * $site_width }]
  set x_high [expr { [$core xMin] + ($x_high - [$core xMin]) / $site_width * $site_width }]

  set name "lane_ports_$index"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set members [odb::dbGroup_create $region $name]

  # Members start below their own pin, so detailed placement only has to make room
  # inside the region.
  foreach pin $group {
    lassign $pin port pin_x insts
    foreach inst $insts {
      $members addInst $inst
      set width [[$inst getMaster] getWidth]
      set x [expr { min(max($pin_x - $width / 2, $x_low), $x_high - $width) }]
      $inst setLocation $x [expr { ($y_low + $y_high) / 2 }]
      $inst setPlacementStatus PLACED
      incr placed
    }
  }
}
puts [format "lane port regions: %d regions, %d cells (registers and input buffers), %.2f um deep" \
  [llength $groups] $placed [expr { double($depth) / $dbu }]]
