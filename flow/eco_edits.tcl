# Functional ECO edits on the loaded layout, from the lists that scripts/eco/cone_diff.py
# writes: eco_registers (each replaced register with its new cell and pins) and
# eco_cells (gates copied from the new netlist). Sourced by flow/eco.tcl.
# Sets ::eco_removed (names of removed cells) and ::eco_nets (nets whose pins changed).
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_removed {}
set ::eco_nets {}
set tie_count 0

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "eco: no master $name"
  }
  return $master
}

# An input port's net that feeds only its input buffer stands for the buffer's output.
proc eco_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    return "NULL"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL" &&
       [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach iterm [[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# The copy of a net nearest to a point: a buffer passes the same logic, so every net
# of the buffer tree below the net will do, and the one whose pins lie closest keeps
# the new wire short and leaves the tree's long nets as they are routed.
proc eco_nearest_copy { net x y } {
  set best $net
  set best_distance 1e30
  set queue [list $net]
  set seen {}
  while { [llength $queue] } {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if { [dict exists $seen [$current getName]] } {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] ix iy
      set distance [expr { abs($ix - $x) + abs($iy - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $current
      }
      if { ![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] ne "NULL" } {
            lappend queue [$other getNet]
          }
        }
      }
    }
  }
  return $best
}

# The net for a reference of cone_diff.py: new, tie, keep (the replaced register's own
# net on that pin) or old (the first candidate that the layout still has).
proc eco_net { block reference old_pins load } {
  set kind [lindex $reference 0]
  switch $kind {
    new {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    keep {
      set pin [lindex $reference 1]
      if { ![dict exists $old_pins $pin] } {
        error "eco: $load keeps pin $pin, which the old register left open"
      }
      return [dict get $old_pins $pin]
    }
    tie {
      # A tie cell of the flow's within 10 um serves; only without one is a new one added.
      set value [lindex $reference 1]
      lassign [eco_load_place $block $load] x y
      set nearest "NULL"
      set nearest_distance [expr { 10.0 * [$block getDbUnitsPerMicron] }]
      foreach inst [$block getInsts] {
        if { ![string match [expr { $value ? "TIEHI*" : "TIELO*" }] [[$inst getMaster] getName]] } {
          continue
        }
        lassign [$inst getLocation] tx ty
        set distance [expr { abs($tx - $x) + abs($ty - $y) }]
        set output [lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] { $iterm isOutputSignal }] 1]]
        if { $distance < $nearest_distance && [$output getNet] ne "NULL" } {
          set nearest_distance $distance
          set nearest [$output getNet]
        }
      }
      if { $nearest ne "NULL" } {
        return $nearest
      }
      set master [eco_master [expr { $value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L" }]]
      set name eco_tie_$::tie_count
      incr ::tie_count
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr { $value ? "H" : "L" }]] connect $net
      lappend ::eco_ties $tie $load
      return $net
    }
    old {
      foreach candidate [lrange $reference 1 end] {
        switch [lindex $candidate 0] {
          pin {
            lassign $candidate - instance pin
            set inst [$block findInst $instance]
            if { $inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL" } {
              return [eco_nearest_copy [[$inst findITerm $pin] getNet] {*}[eco_load_place $block $load]]
            }
          }
          port {
            set net [eco_port_net $block [lindex $candidate 1]]
            if { $net ne "NULL" } {
              return [eco_nearest_copy $net {*}[eco_load_place $block $load]]
            }
          }
        }
      }
      error "eco: none of the layout's nets stands for $reference (load $load)"
    }
    default {
      error "eco: unknown reference $reference"
    }
  }
}

# where a new cell's inputs are wanted: its own place once it has one
proc eco_load_place { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![$inst isPlaced] } {
    error "eco: $name has no place yet"
  }
  return [$inst getLocation]
}

proc eco_touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::eco_nets [$net getName] 1
  }
}

set ::eco_ties {}
set ::tie_count 0

# replaced registers
# The new register takes the old one's place and keeps its clock, data and output
# nets where their logic is unchanged.
foreach entry $eco_registers {
  lassign $entry old_name new_name master_name pins
  set old [$block findInst $old_name]
  if { $old eq "NULL" } {
    error "eco: no register $old_name in the layout"
  }
  set old_pins {}
  foreach iterm [$old getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set old_pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$old getLocation] x y
  set orientation [$old getOrient]
  set kept {}
  foreach pin $pins {
    if { [lindex $pin 1] eq "keep" } {
      lappend kept [lindex $pin 2]
    }
  }
  dict for {pin net} $old_pins {
    eco_touch $net
    if { [lsearch -exact $kept $pin] < 0 } {
      lappend ::eco_loose $net
    }
  }
  foreach iterm [$old getITerms] {
    $iterm disconnect
  }
  set old_master [[$old getMaster] getName]
  odb::dbInst_destroy $old
  lappend ::eco_removed $old_name

  set inst [odb::dbInst_create $block [eco_master $master_name] $new_name]
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pin $pins {
    set name [lindex $pin 0]
    set net [eco_net $block [lrange $pin 1 end] $old_pins $new_name]
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" } {
      error "eco: $master_name has no pin $name"
    }
    $iterm connect $net
    eco_touch $net
  }
  puts "eco: register $old_name ($old_master) replaced by $new_name ($master_name)"
}

# copied gates
# A copied gate is connected at its outputs first and placed at the middle of its
# loads; its inputs then take the nearest copy of their nets. A tie cell goes beside
# its load, and the legalizer later finds every new cell a site.
proc eco_place_near { inst others } {
  set xs {}
  set ys {}
  foreach other $others {
    if { $other ne $inst && [$other isPlaced] } {
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { ![llength $xs] } {
    error "eco: nothing placed near [$inst getName]"
  }
  set x [expr { round([tcl::mathop::+ {*}$xs] / double([llength $xs])) }]
  set y [expr { round([tcl::mathop::+ {*}$ys] / double([llength $ys])) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

foreach entry $eco_cells {
  lassign $entry name master_name pins source
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  set loads {}
  foreach pin $pins {
    if { [lindex $pin 1] ne "new" || [[$inst findITerm [lindex $pin 0]] getIoType] ne "OUTPUT" } {
      continue
    }
    set net [eco_net $block [lrange $pin 1 end] {} $name]
    foreach other [$net getITerms] {
      lappend loads [$other getInst]
    }
    [$inst findITerm [lindex $pin 0]] connect $net
    eco_touch $net
  }
  eco_place_near $inst $loads
  foreach pin $pins {
    set iterm [$inst findITerm [lindex $pin 0]]
    if { [$iterm getNet] ne "NULL" } {
      continue
    }
    set net [eco_net $block [lrange $pin 1 end] {} $name]
    $iterm connect $net
    eco_touch $net
  }
  puts "eco: gate $name ($master_name) added for $source of the new netlist"
}
foreach {tie load} $::eco_ties {
  eco_place_near $tie [list [$block findInst $load]]
  foreach iterm [$tie getITerms] {
    eco_touch [$iterm getNet]
  }
}

# dead gates
# A net that the edits left without loads loses its driver, and so on backwards,
# through combinational cells only.
set swept 0
set queue [expr { [info exists ::eco_loose] ? $::eco_loose : {} }]
while { [llength $queue] } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if { [$net getBTerms] ne "" } {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" ||
       [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG|TIE)} [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
      eco_touch [$iterm getNet]
      if { ![$iterm isOutputSignal] } {
        lappend queue [$iterm getNet]
      }
    }
    $iterm disconnect
  }
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
  incr swept
}
foreach name [dict keys $::eco_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
    dict unset ::eco_nets $name
  }
}
puts "eco: [llength $eco_registers] registers replaced, [llength $eco_cells] gates and\
  [expr { [llength $::eco_ties] / 2 }] tie cells added, $swept dead gates removed"
