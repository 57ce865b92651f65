# Floorplan and scan targets, checked on the placed design and the flow's settings
set failures 0

proc fail { message } {
  puts "FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "ok   $message"
}

proc finish { } {
  if { $::failures > 0 } {
    puts "check_floorplan: $::failures item(s) off target"
    exit 1
  }
  puts "check_floorplan: all items on target"
  exit 0
}

proc microns { value } {
  expr { double($value) / $::dbu }
}

# inputs
foreach name {RESULTS_DIR DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "setting $name is missing"
  }
}
foreach file {1_synth.odb 3_place.odb} {
  if { ![info exists ::env(RESULTS_DIR)] || ![file exists $::env(RESULTS_DIR)/$file] } {
    fail "input $file is missing"
  }
}
if { $failures > 0 } {
  finish
}
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $::env(RESULTS_DIR)/1_synth.odb
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# die and core
# The die is a 3:2 rectangle with its long edge south, and the database's die
# and core are the ones that the floorplan computed. The rows may stop short
# of the core's north and east edges by less than a row and a site.
set ratio [expr { $die_width / $die_height }]
if { abs($ratio - 1.5) > 0.005 } {
  fail [format "die aspect %.4f, not 3:2" $ratio]
} else {
  pass [format "die %.3f x %.3f um, aspect %.4f, long edge south" $die_width $die_height $ratio]
}
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
if { abs([microns [$die xMax]] - $die_x1) > 0.001 || abs([microns [$die yMax]] - $die_y1) > 0.001
     || [$die xMin] != 0 || [$die yMin] != 0 } {
  fail "database die differs from DIE_AREA $::env(DIE_AREA)"
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set site_width 0.054
set site_height 0.27
if { abs([microns [$core xMin]] - $core_x0) > 0.001 || abs([microns [$core yMin]] - $core_y0) > 0.001
     || $core_x1 - [microns [$core xMax]] >= $site_width || $core_y1 - [microns [$core yMax]] >= $site_height } {
  fail "database core differs from CORE_AREA $::env(CORE_AREA) by a site or more"
}
set core_ratio [expr { ($core_x1 - $core_x0) / ($core_y1 - $core_y0) }]
if { abs($core_ratio - 1.5) > 0.005 } {
  fail [format "core aspect %.4f, not 3:2" $core_ratio]
}

# starting utilization
# Synthesized cells with every DFFHQN at the area of its SDFH twin, plus the
# SRAMs, over the core of the placed design: 50% within one point.
set synthesized_block [[$synthesized getChip] getBlock]
set start_area 0.0
foreach inst [$synthesized_block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive library] } {
    set master [$db findMaster SDFH$drive$library]
  }
  set start_area [expr { $start_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
}
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * $start_area / $core_area }]
if { abs($utilization - 50.0) > 1.0 } {
  fail [format "starting utilization %.2f%%, not 50%% within 1 point" $utilization]
} else {
  pass [format "starting utilization %.2f%% (scan flops and SRAMs over %.1f um2 of core)" $utilization $core_area]
}

# SRAM row
# In bank order the SRAMs alternate R0 and MY, each pair abutted, all in one
# row on the 2.16 um grid with their tops at the north core edge.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
set count [llength $macros]
if { $count == 0 || $count % 2 != 0 } {
  fail "$count SRAMs, not an even number of at least two"
  set macros {}
}
set grid 2.16
set pin_halo 1.08
set minimum_channel 6.0
set manufacturing_grid [expr { round([[$db getTech] getManufacturingGrid]) }]
set rows_top [microns [$core yMax]]
set row_y ""
set edges {}
set index 0
set macro_faults 0
foreach entry $macros {
  lassign $entry name inst
  set box [$inst getBBox]
  set y [microns [$box yMin]]
  set orientation [expr { $index % 2 == 0 ? "R0" : "MY" }]
  if { [$inst getOrient] != $orientation } {
    fail "$name is [$inst getOrient], expected $orientation"
    incr macro_faults
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
    incr macro_faults
  }
  if { abs($y / $grid - round($y / $grid)) > 1e-6 } {
    fail [format "%s at y = %.3f um is off the %.2f um grid" $name $y $grid]
    incr macro_faults
  }
  if { $row_y != "" && [$box yMin] != $row_y } {
    fail "$name is not in the row of the first SRAM"
    incr macro_faults
  }
  set row_y [$box yMin]
  if { [$box xMin] % $manufacturing_grid != 0 } {
    fail "$name x is off the manufacturing grid"
    incr macro_faults
  }
  set top [microns [$box yMax]]
  if { abs($top - $core_y1) > 0.001 || $top < $rows_top || $top - $rows_top >= $site_height } {
    fail "$name is not flush with the north core edge"
    incr macro_faults
  }
  if { $index % 2 == 1 && [$box xMin] != [lindex $edges end] } {
    fail "$name does not abut its pair"
    incr macro_faults
  }
  lappend edges [$box xMin] [$box xMax]
  incr index
}

# channels in front of the pin edges
if { $macros != {} } {
  set channel_ends [list [$core xMin]]
  set position 0
  foreach {west east} $edges {
    lappend channel_ends [expr { $position % 2 == 0 ? $west : $east }]
    incr position
  }
  lappend channel_ends [$core xMax]
  set narrowest 1e9
  foreach {left right} $channel_ends {
    set narrowest [expr { min($narrowest, [microns [expr { $right - $left }]]) }]
  }
  if { $narrowest < $minimum_channel } {
    fail [format "narrowest SRAM channel %.2f um, below %.1f um" $narrowest $minimum_channel]
    incr macro_faults
  }
  if { $macro_faults == 0 } {
    pass [format "%d SRAMs in one row at y = %.3f um, pairs R0/MY back to back, channels of %.2f um or more" \
      $count [microns $row_y] $narrowest]
  }
}

# keep-outs
# Each pin edge has a hard placement blockage of the pin halo's width, each
# channel a soft one at its mouth, and no cell lies in a keep-out.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft
  } else {
    lappend hard [$blockage getBBox]
  }
}
set keepout_faults 0
set position 0
foreach {west east} $edges {
  if { $position % 2 == 0 } {
    set strip_left [expr { $west - round($pin_halo * $dbu) }]
    set strip_right $west
  } else {
    set strip_left $east
    set strip_right [expr { $east + round($pin_halo * $dbu) }]
  }
  set macro_box [[lindex $macros $position 1] getBBox]
  set covered 0
  foreach box $hard {
    if { [$box xMin] <= $strip_left && [$box xMax] >= $strip_right
         && [$box yMin] <= [$macro_box yMin] && [$box yMax] >= [$macro_box yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "pin edge of [lindex $macros $position 0] has no keep-out of $pin_halo um"
    incr keepout_faults
  }
  incr position
}
if { $macros != {} && $soft < [llength $macros] / 2 + 1 } {
  fail "$soft soft blockages, fewer than the [expr { [llength $macros] / 2 + 1 }] channel mouths"
  incr keepout_faults
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $hard {
    if { [$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
         && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax] } {
      incr intruders
    }
  }
}
if { $intruders > 0 } {
  fail "$intruders cells inside the SRAM keep-outs"
  incr keepout_faults
}
if { $keepout_faults == 0 } {
  pass "keep-outs on every pin edge, $soft soft blockages over the channel mouths, no cell inside"
}

# pins
proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    return ""
  }
  set bpins [$bterm getBPins]
  if { $bpins == {} } {
    return ""
  }
  return [lindex [[lindex $bpins 0] getBoxes] 0]
}
proc pin_side { box } {
  set die [[ord::get_db_block] getDieArea]
  if { [$box yMin] == [$die yMin] } {
    return south
  } elseif { [$box yMax] == [$die yMax] } {
    return north
  } elseif { [$box xMin] == [$die xMin] } {
    return west
  } elseif { [$box xMax] == [$die xMax] } {
    return east
  }
  return inside
}
proc port_names { pattern } {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

set pin_faults 0
set lane_buses {lane_data lane_edge lane_tie lane_amp lane_phase lane_valid lane_lock}
set previous_east -1
for { set lane 0 } { $lane < 8 } { incr lane } {
  set west_x 1e12
  set east_x -1
  foreach bus $lane_buses {
    set bits [port_names "$bus\[*\]"]
    set width [expr { [llength $bits] / 8 }]
    if { $width == 0 } {
      if { $lane == 0 } {
        fail "no $bus pins"
        incr pin_faults
      }
      continue
    }
    foreach name [lrange $bits [expr { $lane * $width }] [expr { ($lane + 1) * $width - 1 }]] {
      set box [pin_box $name]
      if { $box == "" || [pin_side $box] != "south" } {
        fail "$name is not on the south edge"
        incr pin_faults
        continue
      }
      set west_x [expr { min($west_x, [$box xMin]) }]
      set east_x [expr { max($east_x, [$box xMax]) }]
    }
  }
  if { $west_x <= $previous_east } {
    fail "lane $lane pins are not all east of lane [expr { $lane - 1 }]"
    incr pin_faults
  }
  set previous_east $east_x
}
foreach {name side} {fe_clk south proc_clk north} {
  set box [pin_box $name]
  if { $box == "" || [pin_side $box] != $side
       || abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) > $dbu } {
    fail "$name is not at the middle of the $side edge"
    incr pin_faults
  }
}
set west_ports [lsort -unique [concat [port_names host_*] [port_names acq_*] [port_names scan_*] \
  {host_clk scan_clk fe_rst_n proc_rst_n host_rst_n}]]
foreach name $west_ports {
  set box [pin_box $name]
  if { $box == "" || [pin_side $box] != "west" } {
    fail "$name is not on the west edge"
    incr pin_faults
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    fail "[$bterm getName] is not placed"
    incr pin_faults
  }
}
if { $pin_faults == 0 } {
  pass "lane pins south in lane order, fe_clk south and proc_clk north at the middle, [llength $west_ports] pins west"
}

# routing and supply layers
set layer_faults 0
if { $::env(MIN_ROUTING_LAYER) != "M2" || $::env(MAX_ROUTING_LAYER) != "M7" } {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
  incr layer_faults
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    fail "no $net_name net"
    incr layer_faults
    continue
  }
  set layers {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if { ![$box isVia] } {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if { ![dict exists $layers $layer] } {
      fail "$net_name has no straps on $layer"
      incr layer_faults
    }
  }
  if { [dict exists $layers Pad] } {
    fail "$net_name has straps above M9"
    incr layer_faults
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr pins
        if { [[$box getTechLayer] getName] != "M9" } {
          fail "$net_name pin on [[$box getTechLayer] getName], not M9"
          incr layer_faults
        }
      }
    }
  }
  if { $pins == 0 } {
    fail "$net_name has no block pin"
    incr layer_faults
  }
}
if { $layer_faults == 0 } {
  pass "signals on M2 to M7, supply mesh on M8 and M9 with the block pins on M9"
}

# scan flops
# Every plain flop is swapped unless its clock reaches a port without passing
# a clock controller's OR (the controllers' own registers on the free clock).
proc clock_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return "open"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - INV* { set iterm [$inst findITerm A] }
      OR2* { return "switch [$inst getName]" }
      default { return "logic [$inst getName]" }
    }
  }
}
proc driven_by_port { iterm port } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == $port } {
        return 1
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

set scan_faults 0
set scan_flops 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFFHQN* $master] } {
    if { [lindex [clock_source [$inst findITerm CLK]] 0] != "port" } {
      fail "[$inst getName] is a plain $master behind a clock controller"
      incr scan_faults
    } else {
      incr kept
    }
  } elseif { [string match SDFH* $master] } {
    incr scan_flops
    if { ![driven_by_port [$inst findITerm SE] scan_en] } {
      fail "SE of [$inst getName] does not come from scan_en"
      incr scan_faults
    }
  }
}
if { $scan_flops == 0 } {
  fail "no scan flops"
  incr scan_faults
}
if { $scan_faults == 0 } {
  pass "$scan_flops scan flops on scan_en, $kept plain flops on free-running clocks"
}

# chains
# Each chain is traced from scan_in[i] through SI pins, lockup latches and
# buffers to scan_out[i].
proc scan_loads { net } {
  set found {}
  set pending [list $net]
  while { $pending != {} } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDFH* $master] && $pin == "SI" } {
        lappend found [list flop $inst]
      } elseif { [string match DLL* $master] && $pin == "D" } {
        lappend found [list latch $inst]
      } elseif { [string match BUF* $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set chain_faults 0
set lengths {}
set chained 0
foreach scan_in [port_names {scan_in[*]}] {
  set chain [string map {scan_in scan_out} $scan_in]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set tree ""
  set crossing 0
  set last ""
  while { 1 } {
    if { $net == "NULL" } {
      fail "$scan_in chain is open after $length flops"
      incr chain_faults
      break
    }
    set loads [scan_loads $net]
    if { [llength $loads] != 1 } {
      fail "$scan_in chain has [llength $loads] successors after $length flops"
      incr chain_faults
      break
    }
    lassign [lindex $loads 0] kind object
    if { $kind == "port" } {
      if { $object != $chain } {
        fail "$scan_in chain ends at $object"
        incr chain_faults
      }
      break
    }
    if { $kind == "latch" } {
      set crossing 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set source [clock_source [$object findITerm CLK]]
    if { $tree != "" && $source != $tree && !$crossing } {
      fail "$scan_in chain passes from $tree to $source without a lockup latch"
      incr chain_faults
    }
    set tree $source
    set crossing 0
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if { $last != "" && [regexp {(^|\.)stage1[^.]*$} [$last getName]] } {
    fail "$scan_in chain ends on synchronizer first stage [$last getName]"
    incr chain_faults
  }
  lappend lengths $length
  incr chained $length
}
if { $lengths == {} } {
  fail "no scan_in ports"
  incr chain_faults
} else {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if { $shortest == 0 || $longest > 1.1 * $shortest } {
    fail "chains of $shortest to $longest flops are not balanced within 10%"
    incr chain_faults
  }
  if { $chained != $scan_flops } {
    fail "$chained flops in chains, $scan_flops scan flops in the design"
    incr chain_faults
  }
  if { $chain_faults == 0 } {
    pass "[llength $lengths] chains of $shortest to $longest flops, every scan flop in one"
  }
}

finish
