# Clock roots: each clock controller's two gates and its OR beside its clock pin
#
# Run after the first global placement (with the scan stitch) and before the
# placement that counts. In run r04 the placer put the fe and proc controllers
# beside the test pins on the west edge, 90 um from their clock pins: the port's
# driver then took 97 ps into 23 fF, the tree builder added two buffers (84 ps) to
# reach the gate, and the OR took 75 ps to drive the tree root's wire. The gates
# are therefore fixed beside the pin, where the port net stays short, and the OR
# drives the root net (see clock_or for its drive strength).
#
# Each cell goes in the free row position nearest to its target, snapped to the
# sites, and is set FIRM so the placers keep it there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# boxes of fixed cells, macros and hard blockages, as {xmin ymin xmax ymax}
set ::fixed_boxes {}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    set box [$inst getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps_fixed { left bottom right top } {
  foreach box $::fixed_boxes {
    lassign $box x0 y0 x1 y1
    if { $x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1 } {
      return 1
    }
  }
  return 0
}

# Puts inst in the free site nearest to (x, y), in dbu, and fixes it there.
proc place_fixed_near { block inst x y } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr { abs([$box yMin] - $y) }] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [$row getSpacing]
    set origin [$box xMin]
    set column [expr { round(double($x - $origin) / $site) }]
    for { set step 0 } { $step < 200 } { incr step } {
      foreach offset [list $step [expr { -$step }]] {
        set left [expr { $origin + ($column + $offset) * $site }]
        if { $left < [$box xMin] || $left + $width > [$box xMax] } {
          continue
        }
        set bottom [$box yMin]
        set right [expr { $left + $width }]
        set top [expr { $bottom + $height }]
        if { [overlaps_fixed $left $bottom $right $top] } {
          continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend ::fixed_boxes [list $left $bottom $right $top]
        return
      }
    }
  }
  error "clock_roots: no free site for [$inst getName] near ($x, $y)"
}

# A BUFx4 gave 74 ps of slew at TT on the proc controller's registers in run r06
# (limit 60); the flow's repair does not size it, as it is fixed, so it is a BUFx12f.
set register_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set roots {
  u_fe_clock   fe_clk
  u_proc_clock proc_clk
  u_host_clock host_clk
}
foreach {controller pin} $roots {
  set bterm [$block findBTerm $pin]
  if { $bterm eq "NULL" } {
    error "clock_roots: no port $pin"
  }
  set pin_box [$bterm getBBox]
  # the target: the core point nearest to the pin
  set core [$block getCoreArea]
  set x [expr { min(max([$pin_box xCenter], [$core xMin]), [$core xMax]) }]
  set y [expr { min(max([$pin_box yCenter], [$core yMin]), [$core yMax]) }]
  # The proc_clk pin stands over the SRAM row: its controller goes just below the row.
  foreach macro [$block getInsts] {
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set box [$macro getBBox]
    if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] } {
      set y [expr { min($y, [$box yMin] - round(2.0 * $dbu)) }]
    }
  }
  set placed 0
  foreach cell {u_func_gate.u_icg u_clock_or.u_or u_scan_gate.u_icg} {
    set inst [$block findInst "$controller.$cell"]
    if { $inst eq "NULL" } {
      error "clock_roots: no instance $controller.$cell"
    }
    place_fixed_near $block $inst $x $y
    incr placed
  }

  # The controller's own registers take the free-running clock through a buffer of
  # their own beside the gates, so the port's driver sees two pins nearby. In run r05
  # the twelve registers, spread around the controller, put 27 fF on the proc_clk port
  # and 96 ps into its BUFx2 driver.
  set port_net [$bterm getNet]
  set register_pins {}
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getInst] getName] ne "$controller.u_func_gate.u_icg" && [$iterm isInputSignal] } {
      lappend register_pins $iterm
    }
  }
  if { [llength $register_pins] > 0 } {
    set buffer [odb::dbInst_create $block $register_buffer_master "${controller}_register_clock_buffer"]
    set net [odb::dbNet_create $block "${controller}_register_clock"]
    $net setSigType CLOCK
    foreach iterm $register_pins {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    place_fixed_near $block $buffer $x $y

    # The registers themselves stand beside the buffer. In run r08 the placer spread
    # the proc controller's ten registers over tens of microns, and their clock slew
    # at TT was 72.3 ps (limit 60) with the buffer's wire, whatever its drive.
    foreach iterm $register_pins {
      place_fixed_near $block [$iterm getInst] $x $y
    }
  }
  puts [format "clock_roots: %s gates and a buffer for %d registers beside %s at (%.2f, %.2f)" \
    $controller [llength $register_pins] $pin \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
