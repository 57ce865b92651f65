# Die, core, starting utilization and SRAM grid of a floorplanned database
#   DATABASE=2_floorplan.odb (or later) openroad -exit -no_init scripts/outline.tcl
#   EDIT=file.tcl is sourced after the database is read (tests only: a bad input)
# Exit status 0 when every figure is on target, 1 when one is off, 2 when it can't be measured.

proc cannot { message } {
  puts "outline: cannot measure: $message"
  exit 2
}

# A Tcl error anywhere below is a measurement that could not be made, never a miss.
if { [catch {
  if { ![info exists ::env(DATABASE)] } {
    cannot "DATABASE is not set"
  }
  if { ![file exists $::env(DATABASE)] } {
    cannot "no database $::env(DATABASE)"
  }
  read_db $::env(DATABASE)
  set db [ord::get_db]
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    cannot "no block in $::env(DATABASE)"
  }
  if { [info exists ::env(EDIT)] } {
    source $::env(EDIT)
  }
  set dbu [$block getDbUnitsPerMicron]
  set misses 0

  proc microns { value } {
    expr { double($value) / $::dbu }
  }

  proc judge { ok text } {
    if { $ok } {
      puts "ok    $text"
    } else {
      puts "MISS  $text"
      incr ::misses
    }
  }

  # die and core
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]
  if { $die_width <= 0 || $core_width <= 0 || $core_height <= 0 } {
    cannot "the database has no die or core"
  }
  set die_area [expr { $die_width * $die_height }]
  set core_area [expr { $core_width * $core_height }]
  set aspect [expr { $die_width / $die_height }]
  puts [format "die    %.3f x %.3f um, die_area_um2 %.1f" $die_width $die_height $die_area]
  puts [format "core   %.3f x %.3f um at (%.3f, %.3f), %.1f um2, aspect %.4f" \
    $core_width $core_height [microns [$core xMin]] [microns [$core yMin]] $core_area \
    [expr { $core_width / $core_height }]]
  judge [expr { abs($aspect / 1.5 - 1.0) <= 0.01 }] \
    [format "die aspect %.4f, 3:2 within 1%% with the long edge south" $aspect]

  # starting utilization
  # As in the floorplan's sizing: every flop at its scan twin's area, and the SRAMs
  # counted with the cells. Taps and other physical-only cells are left out, since
  # synthesis has none. The floorplan's tie fanout repair adds tie cells, which are
  # counted and shown.
  set cell_area 0.0
  set tie_area 0.0
  set macro_area 0.0
  set cells 0
  set flops 0
  set physical 0
  set macros {}
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
      lappend macros $inst
      continue
    }
    if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
         || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      incr physical
      continue
    }
    if { [regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> drive library] } {
      set twin [$db findMaster SDFH$drive$library]
      if { $twin eq "NULL" } {
        cannot "no scan twin SDFH$drive$library for [$master getName]"
      }
      set master $twin
      incr flops
    } elseif { [string match SDFH* [$master getName]] } {
      incr flops
    }
    if { [$inst isPlaced] } {
      incr placed
    }
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    set cell_area [expr { $cell_area + $area }]
    if { $type in {CORE_TIEHIGH CORE_TIELOW} } {
      set tie_area [expr { $tie_area + $area }]
    }
    incr cells
  }
  if { $cells == 0 } {
    cannot "no standard cells in the database"
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  puts [format "cells  %d logic cells %.1f um2 (%d flops at scan area, ties %.1f um2), %d physical-only left out" \
    $cells $cell_area $flops $tie_area $physical]
  puts [format "macros %d SRAMs %.1f um2" [llength $macros] $macro_area]
  # The sizing rounds the core height to the 2.16 um grid, which alone moves the
  # figure by up to 0.9 points, so 48 to 52% is accepted. In a floorplan database
  # only the tie cells are placed. A database with most cells placed has gained
  # buffers and resized cells, so its figure is shown but not judged.
  if { $placed < $cells / 2 } {
    judge [expr { $utilization >= 48.0 && $utilization <= 52.0 }] \
      [format "starting utilization %.2f%%, target 50%% (48 to 52%%)" $utilization]
  } else {
    puts [format "note  utilization %.2f%% with %d of %d cells placed: not the starting figure, not judged" \
      $utilization $placed $cells]
  }

  # SRAM grid
  # A macro's y must be a multiple of 2.16 um from the die origin, so its M4 pins
  # land on the tracks.
  set grid [expr { round(2.16 * $dbu) }]
  if { [llength $macros] == 0 } {
    judge 0 "no SRAM in the database"
  }
  set off_grid 0
  set rows {}
  foreach inst $macros {
    set status [$inst getPlacementStatus]
    if { $status ni {PLACED LOCKED FIRM COVER} } {
      judge 0 "[$inst getName] is not placed ($status)"
      continue
    }
    set y [expr { [[$inst getBBox] yMin] - [$die yMin] }]
    if { $y % $grid != 0 } {
      judge 0 [format "[$inst getName] at y = %.3f um is off the 2.16 um grid" [microns $y]]
      incr off_grid
    }
    dict incr rows [format %.3f [microns $y]]
  }
  foreach y [dict keys $rows] {
    puts [format "sram   %d at y = %s um (%s x 2.16 um)" [dict get $rows $y] $y \
      [format %.3f [expr { $y / 2.16 }]]]
  }
  if { [llength $macros] > 0 && $off_grid == 0 } {
    judge 1 "[llength $macros] SRAMs on the 2.16 um grid"
  }

  if { $misses > 0 } {
    puts "outline: $misses figure(s) off target"
    exit 1
  }
  puts "outline: every figure on target"
  exit 0
} message] } {
  cannot $message
}
