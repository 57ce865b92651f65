# Spare cell groups of a final layout: cells, unused state and reach from every register
#   DATABASE=x.odb openroad -exit -no_init scripts/spare_check.tcl
#   EDIT=file.tcl is sourced after the database is read (tests only: a bad input)
# Exit status 0 when the spares are in order, 1 on a fault, 2 when the check can't run.

proc cannot { message } {
  puts "spare_check: cannot check: $message"
  exit 2
}

proc fault { kind message } {
  dict incr ::faults $kind
  puts "  $kind: $message"
}

proc pins { inst direction } {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction } {
      lappend found $iterm
    }
  }
  return $found
}

proc net_name { iterm } {
  set net [$iterm getNet]
  expr { $net eq "NULL" ? "open" : [$net getName] }
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

# A Tcl error anywhere below is a check that could not be made, never a pass or a fault.
if { [catch {
  set faults [dict create]

  # The registers are the cells with an ff or latch in the kit's sequential Liberty.
  # It is read before the database so that the cells are linked on reading.
  if { ![info exists ::env(FLOW_HOME)] } {
    cannot "FLOW_HOME is not set"
  }
  set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach flavour {LVT RVT SLVT} {
    set file [glob -nocomplain $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_*.lib]
    if { [llength $file] != 1 } {
      cannot "no single SEQ $flavour SS Liberty in $libs"
    }
    read_liberty [lindex $file 0]
  }

  if { ![info exists ::env(DATABASE)] } {
    cannot "DATABASE is not set"
  }
  if { ![file exists $::env(DATABASE)] } {
    cannot "no database $::env(DATABASE)"
  }
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    cannot "no block in $::env(DATABASE)"
  }
  if { [info exists ::env(EDIT)] } {
    source $::env(EDIT)
  }
  set ::dbu [$block getDbUnitsPerMicron]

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
  set types [dict keys $group_cells]

  # grid: rows r0 to r4 below the SRAM row, r5 to r7 in its channels
  set groups {}
  foreach {row columns} {0 9 1 9 2 9 3 9 4 9 5 8 6 8 7 8} {
    for { set column 0 } { $column < $columns } { incr column } {
      lappend groups r${row}_c$column
    }
  }

  # spares by name
  set spares [dict create]
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [regexp {^spare_([a-z0-9]+)_(r[0-9]+_c[0-9]+)$} $name -> type group] } {
      if { $type in $types && $group in $groups } {
        dict set spares $name $inst
      } else {
        lappend strays "$name ([[$inst getMaster] getName])"
      }
    }
  }
  if { [dict size $spares] == 0 } {
    cannot "no spare cells in $::env(DATABASE)"
  }

  # registers
  set registers {}
  set register_names [dict create]
  set register_masters [dict create]
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if { [dict exists $spares $name] } {
      continue
    }
    lappend registers [list $name {*}[centre $inst]]
    dict set register_names $name 1
    dict incr register_masters [[$inst getMaster] getName]
  }
  if { [llength $registers] == 0 } {
    cannot "no registers in $::env(DATABASE)"
  }
  set mix {}
  dict for {master count} $register_masters {
    lappend mix "$count $master"
  }
  puts "spare cells of [file tail $::env(DATABASE)]: [dict size $spares] spares, [llength $registers] registers"
  puts "  registers: [join [lsort -decreasing -integer -index 0 $mix] {, }]"
  foreach stray $strays {
    fault "spare outside the plan" $stray
  }

  # groups, cells and masters
  set present 0
  foreach group $groups {
    set found 0
    foreach type $types {
      incr found [dict exists $spares spare_${type}_$group]
    }
    if { $found == 0 } {
      fault "group missing" $group
      continue
    }
    incr present
    foreach {type master_name} $group_cells {
      set name spare_${type}_$group
      if { ![dict exists $spares $name] } {
        fault "cell missing" $name
        continue
      }
      set actual [[[dict get $spares $name] getMaster] getName]
      if { [string match *_SL $actual] } {
        fault "SLVT spare" "$name is $actual"
      } elseif { $actual ne $master_name } {
        fault "wrong master" "$name is $actual, $master_name expected"
      }
    }

    # The tie net must be driven by the group's TIELO alone.
    set tie_net [$block findNet spare_tie_$group]
    if { $tie_net eq "NULL" } {
      fault "tie net missing" spare_tie_$group
      continue
    }
    set drivers {}
    foreach iterm [$tie_net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$tie_net getBTerms] {
      lappend drivers "port [$bterm getName]"
    }
    if { $drivers ne [list spare_tielo_$group/L] } {
      fault "tie net driver" "spare_tie_$group driven by [expr { [llength $drivers] ? [join $drivers {, }] : {nothing} }]"
    }
  }

  # state of every spare
  # A spare is used once an output has a load. The TIELO's own output is its group's
  # tie net, whose loads are the group's inputs.
  set unused {}
  set used {}
  dict for {name inst} $spares {
    regexp {^spare_([a-z0-9]+)_(r[0-9]+_c[0-9]+)$} $name -> type group
    set tie_name spare_tie_$group
    set inputs [pins $inst INPUT]
    set outputs [pins $inst OUTPUT]

    set loaded 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if { $net eq "NULL" || ($type eq "tielo" && [$net getName] eq $tie_name) } {
        continue
      }
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        set loaded 1
      }
    }

    if { $loaded } {
      set connections {}
      foreach iterm [concat $inputs $outputs] {
        lappend connections "[[$iterm getMTerm] getName]=[net_name $iterm]"
        if { [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getIoType] eq "INPUT" } {
          fault "input floating" "$name/[[$iterm getMTerm] getName]"
        }
      }
      puts "  used: $name [join $connections { }]"
      lappend used $name
      continue
    }

    lappend unused [list $type $group {*}[centre $inst]]
    foreach iterm $inputs {
      set pin $name/[[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        fault "input floating" $pin
      } elseif { $type eq "dff" && [[$iterm getMTerm] getName] eq "CLK" } {
        set clocked 0
        foreach other [$net getITerms] {
          if { [[$other getMTerm] getName] eq "CLK" && [dict exists $register_names [[$other getInst] getName]] } {
            set clocked 1
            break
          }
        }
        if { !$clocked } {
          fault "clock off the tree" "$pin on [$net getName], which clocks no register"
        }
      } elseif { [$net getName] ne $tie_name } {
        set sources {}
        foreach other [$net getITerms] {
          if { [[$other getMTerm] getIoType] ne "INPUT" } {
            lappend sources "[[$other getInst] getName] ([[[$other getInst] getMaster] getName])"
          }
        }
        fault "input off its tie net" "$pin on [$net getName], driven by [expr { [llength $sources] ? [join $sources {, }] : {nothing} }]"
      }
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      if { $type eq "tielo" } {
        if { $net eq "NULL" || [$net getName] ne $tie_name } {
          fault "tie net lost" "$name/[[$iterm getMTerm] getName] on [net_name $iterm], $tie_name expected"
        }
      } elseif { $net ne "NULL" } {
        fault "output not open" "$name/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
    if { ![$inst isDoNotTouch] } {
      fault "dont_touch cleared" $name
    }
  }

  # reach
  # Distances are Manhattan, cell centre to cell centre. A group holds one spare of a
  # type, so the second nearest unused spare of a type lies in another group. It is the
  # nearest one left when the group of the nearest has been used up, which is the worst
  # case of any one group used up.
  set reach_limit 30.0
  puts [format "  %-6s %10s %10s  %s" type nearest "next group" "worst register"]
  foreach type $types {
    set points {}
    foreach spare $unused {
      lassign $spare spare_type group x y
      if { $spare_type eq $type } {
        lappend points $x $y
      }
    }
    if { [llength $points] < 4 } {
      fault "reach" "$type, [expr { [llength $points] / 2 }] unused spares, none left with one group used up"
      continue
    }
    set worst {}
    set worst_second -1.0
    foreach register $registers {
      lassign $register register_name register_x register_y
      set nearest 1e9
      set second 1e9
      foreach {x y} $points {
        set distance [expr { abs($x - $register_x) + abs($y - $register_y) }]
        if { $distance < $nearest } {
          set second $nearest
          set nearest $distance
        } elseif { $distance < $second } {
          set second $distance
        }
      }
      if { $second > $worst_second } {
        set worst [list $register_name $register_x $register_y $nearest]
        set worst_second $second
      }
    }
    lassign $worst register_name register_x register_y nearest
    puts [format "  %-6s %7.2f um %7.2f um  %s (%.2f, %.2f)" $type $nearest $worst_second $register_name \
      $register_x $register_y]
    if { $worst_second > $reach_limit } {
      fault "reach" [format "%s, %s is %.2f um from the nearest unused spare with its group used up, over %.0f um" \
        $type $register_name $worst_second $reach_limit]
    }
  }

  set counts "$present of [llength $groups] groups, [llength $unused] spares unused, [llength $used] used"
  if { [dict size $faults] == 0 } {
    puts "spare_check: PASS, $counts"
    exit 0
  }
  set tally {}
  dict for {kind count} $faults {
    lappend tally "$kind $count"
  }
  puts "spare_check: FAIL, $counts, [join $tally {, }]"
  exit 1
} message] } {
  cannot $message
}
