# Scan chains by location: scan_in[i] to scan_out[i], balanced, lockup latch between clock trees
set block [ord::get_db_block]
set db [ord::get_db]

# rough placement
# Every pin is placed by the floorplan, so the flow skips this stage's own
# global placement. The chains need locations, so we run a quick one here. The
# timing-driven placement that follows starts afresh.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# clock tree of a scan flop, as in the scan swap
proc clock_switch { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - INV* { set iterm [$inst findITerm A] }
      OR2* { return [$inst getName] }
      default { return "" }
    }
  }
}

# scan flops by clock tree
set total 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set tree [clock_switch [$inst findITerm CLK]]
  if { $tree == "" } {
    error "scan flop [$inst getName] is not behind a clock controller"
  }
  lappend flops($tree) $inst
  incr total
}
set trees {}
foreach tree [array names flops] {
  lappend trees [list $tree [llength $flops($tree)]]
}
set trees [lsort -integer -decreasing -index 1 $trees]

# chain lengths
set chains [llength [get_ports {scan_in[*]}]]
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lappend lengths [expr { ($total * ($chain + 1)) / $chains - ($total * $chain) / $chains }]
}

# order
# The trees follow one another, largest first, and the sequence is cut into the
# chain lengths. Within a tree, each piece of a chain takes a band of flops by
# height and runs east along its lower half and back west along its upper half,
# so every chain starts and ends near the west edge where its pins are.
proc location { inst } {
  lassign [$inst getLocation] x y
  return [list $inst $x $y]
}
proc band_order { insts } {
  set located {}
  foreach inst $insts {
    lappend located [location $inst]
  }
  set located [lsort -integer -index 2 $located]
  set half [expr { [llength $located] / 2 }]
  set outward [lsort -integer -index 1 [lrange $located 0 [expr { $half - 1 }]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $located $half end]]
  set order {}
  foreach entry [concat $outward $inward] {
    lappend order [lindex $entry 0]
  }
  return $order
}

set chain 0
set room [lindex $lengths 0]
set sequence($chain) {}
foreach entry $trees {
  set tree [lindex $entry 0]
  set located {}
  foreach inst $flops($tree) {
    lappend located [location $inst]
  }
  set remaining {}
  foreach item [lsort -integer -index 2 $located] {
    lappend remaining [lindex $item 0]
  }
  while { [llength $remaining] > 0 } {
    if { $room == 0 } {
      incr chain
      set room [lindex $lengths $chain]
      set sequence($chain) {}
    }
    set take [expr { min($room, [llength $remaining]) }]
    lappend sequence($chain) [list $tree [band_order [lrange $remaining 0 [expr { $take - 1 }]]]]
    set remaining [lrange $remaining $take end]
    incr room -$take
  }
}

# chain ends
# A chain must not end on the first stage of a synchronizer, whose input comes
# from another clock. Such a last flop trades places with the nearest earlier
# flop of its piece that is not one.
proc first_stage { inst } {
  regexp {(^|\.)stage1[^.]*$} [$inst getName]
}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [lindex $sequence($chain) end] tree pieces
  set last [expr { [llength $pieces] - 1 }]
  if { ![first_stage [lindex $pieces $last]] } {
    continue
  }
  for { set index [expr { $last - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![first_stage [lindex $pieces $index]] } {
      set swap [lindex $pieces $index]
      lset pieces $index [lindex $pieces $last]
      lset pieces $last $swap
      lset sequence($chain) end [list $tree $pieces]
      break
    }
  }
  if { $index < 0 } {
    error "chain $chain can only end on synchronizer first stages"
  }
}

# stitching
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}
proc remove_tie { net } {
  if { $net == "NULL" } {
    return
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    if { $driver != "" && [string match TIE* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set scan_tie_net [$block findNet scan_in_tie]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set lockups 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  puts $report "chain $chain"
  set previous ""
  set count 0
  foreach piece $sequence($chain) {
    lassign $piece tree insts

    # A lockup latch, open while the leaving tree's clock is low, holds the
    # shifted bit for half a cycle into the next tree.
    if { $previous != "" } {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      puts $report "  $name (lockup into $tree)"
      incr lockups
    }
    foreach inst $insts {
      set scan_pin [$inst findITerm SI]
      $scan_pin disconnect
      $scan_pin connect $net
      set net [output_net $inst QN]
      set previous $inst
      puts $report "  [$inst getName]"
      incr count
    }
  }
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_tie $tie_net
  $scan_out connect $net
  puts $report "end chain $chain: $count flops"
  puts "Scan chain $chain: $count flops"
}
close $report
remove_tie $scan_tie_net
puts "Scan stitch: $total flops in $chains chains from [llength $trees] clock trees, $lockups lockup latches"
