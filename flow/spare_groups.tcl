# Spare cells for metal-only fixes, placed by the clock tree stage (flow/cts_post.tcl)
# once the tree is built and repaired, so that they are routed with every other net.
# doc/plan.rst (section Spare cells) gives the mix, the grid and the names. The
# placement is that of flow/spares.tcl, which placed them into the routed layout of
# release 1.1.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# mix
# Each group holds one of each gate and its two tie cells. The TIELO drives every
# input of the group, so every spare sits at a known level.
set group_cells {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  buf   BUFx6f_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  dff   DFFHQNx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
foreach {type master_name} $group_cells {
  if { [$db findMaster $master_name] eq "NULL" } {
    error "spares: no master $master_name"
  }
}

# grid
# Below the SRAM row, a grid of 9 columns and 5 rows spans the standard-cell area
# 4 um inside the core. In the SRAM row, each of the eight channels beside and
# between the SRAM pairs gets a column of 3 groups.
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macros [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
}
if { [llength $macros] != 14 } {
  error "spares: [llength $macros] macros, 14 expected"
}
set macros [lsort -real -index 0 $macros]
set sram_y0 [lindex $macros 0 1]
set inset 4.0

proc spread { low high count } {
  set points {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend points [expr { $low + ($high - $low) * $index / double($count - 1) }]
  }
  return $points
}

set grid {}
set row 0
foreach y [spread [expr { $core_y0 + $inset }] [expr { $sram_y0 - $inset }] 5] {
  set column 0
  foreach x [spread [expr { $core_x0 + $inset }] [expr { $core_x1 - $inset }] 9] {
    lappend grid [list $row $column $x $y]
    incr column
  }
  incr row
}

# channel centres: the core's left edge to the first SRAM, the gaps between pairs,
# the last SRAM to the core's right edge
set channels {}
set left $core_x0
foreach macro $macros {
  lassign $macro x0 y0 x1 y1
  if { $x0 - $left > 1.0 } {
    lappend channels [expr { ($left + $x0) / 2.0 }]
  }
  set left $x1
}
if { $core_x1 - $left > 1.0 } {
  lappend channels [expr { ($left + $core_x1) / 2.0 }]
}
if { [llength $channels] != 8 } {
  error "spares: [llength $channels] channels in the SRAM row, 8 expected"
}
foreach y [spread [expr { $sram_y0 + $inset }] [expr { $core_y1 - $inset }] 3] {
  set column 0
  foreach x $channels {
    lappend grid [list $row $column $x $y]
    incr column
  }
  incr row
}

# SPARE_GROUPS limits the stage to the named groups (r2_c4 ...) for a trial.
if { [info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" } {
  set chosen {}
  foreach point $grid {
    lassign $point row column
    if { [lsearch -exact $::env(SPARE_GROUPS) r${row}_c$column] >= 0 } {
      lappend chosen $point
    }
  }
  if { [llength $chosen] != [llength $::env(SPARE_GROUPS)] } {
    error "spares: SPARE_GROUPS names a group outside the grid"
  }
  set grid $chosen
}
puts "spares: [llength $grid] groups"

# clock leaves
# A spare flop takes the clock of the nearest scan flop, so it hangs on a leaf net of
# its own region's tree.
set ::leaf_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set clock [[$inst findITerm CLK] getNet]
    if { $clock ne "NULL" } {
      lassign [$inst getLocation] x y
      lappend ::leaf_flops [list $x $y $clock]
    }
  }
}

proc nearest_leaf { x y } {
  set best ""
  set best_distance 1e18
  foreach flop $::leaf_flops {
    lassign $flop flop_x flop_y clock
    set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
    if { $distance < $best_distance } {
      set best $clock
      set best_distance $distance
    }
  }
  return $best
}

# cells before the stage
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# groups
# The cells of a group start side by side on the row nearest the grid point, and
# the legalizer then takes each to the nearest free sites.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
foreach point $grid {
  lassign $point row column x y
  set suffix r${row}_c$column
  set tie_net [odb::dbNet_create $block spare_tie_$suffix]
  set place_x [expr { round($x * $dbu) }]
  set place_y [expr { round(($y * $dbu - [$core yMin]) / $row_height) * $row_height + [$core yMin] }]
  foreach {type master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_${type}_$suffix]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set signal [$mterm getSigType]
      if { $signal eq "POWER" || $signal eq "GROUND" } {
        continue
      }
      if { [$mterm getIoType] ne "INPUT" } {
        if { $type eq "tielo" } {
          $iterm connect $tie_net
        }
        continue
      }
      if { $type eq "dff" && [$mterm getName] eq "CLK" } {
        set leaf [nearest_leaf $place_x $place_y]
        if { $leaf eq "" } {
          error "spares: no clock leaf near $suffix"
        }
        $iterm connect $leaf
      } else {
        $iterm connect $tie_net
      }
    }
  }
}
puts "spares: [llength $spares] cells placed at their grid points"

# Only the spares may move: every other cell is locked through legalization. Two
# free sites on each side keep the neighbours' pin access as it was.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -instances [get_cells spare_*] -left 2 -right 2
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && \
       [dict get $before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]] } {
    incr moved
  }
}
if { $moved } {
  error "spares: $moved start cells moved in legalization"
}

# Spares are kept from every later repair. The inputs are connected above, since
# OpenDB refuses to connect a pin of a dont_touch instance.
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
