# Lane input pins to their port registers: exit 0 all within 20 um, 1 one beyond, 2 not measured
#   DATABASE=x.odb [EDIT=edit.tcl] openroad -exit -no_init -threads 2 scripts/lane_register_distance.tcl

proc cannot { message } {
  puts "lane_register_distance: cannot measure: $message"
  exit 2
}

proc centre { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::dbu }]
}

# A Tcl error anywhere below is a measurement that could not be made, never a pass or a miss.
if { [catch {
  set limit 20.0
  set buses {lane_data lane_edge lane_tie lane_amp lane_phase lane_valid}
  set expected_ports 480

  if { ![info exists ::env(DATABASE)] } {
    cannot "DATABASE is not set"
  }
  if { ![file exists $::env(DATABASE)] } {
    cannot "no database $::env(DATABASE)"
  }
  if { ![info exists ::env(FLOW_HOME)] } {
    set ::env(FLOW_HOME) /opt/orfs/flow
  }

  # read_libraries.tcl ends the session with status 1 when a Liberty file is missing,
  # which would read here as a register beyond the limit, so its exit becomes an error.
  rename exit session_exit
  proc exit { {status 0} } {
    error "Liberty not read (exit $status)"
  }
  set ::library_corners slow
  set read [catch { source [file join [file dirname [info script]] read_libraries.tcl] } message]
  rename exit {}
  rename session_exit exit
  if { $read } {
    cannot $message
  }

  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if { $block eq "NULL" } {
    cannot "no block in $::env(DATABASE)"
  }
  set ::dbu [$block getDbUnitsPerMicron]
  if { [info exists ::env(EDIT)] } {
    source $::env(EDIT)
  }

  # buffers and registers from the Liberty
  set buffer_masters [dict create]
  foreach cell [get_lib_cells */*] {
    if { [get_property $cell is_buffer] } {
      dict set buffer_masters [get_name $cell] 1
    }
  }
  if { [dict size $buffer_masters] == 0 } {
    cannot "no buffer in the Liberty"
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
  }
  if { [dict size $registers] == 0 } {
    cannot "no register in $::env(DATABASE)"
  }

  # port registers
  # The loads of a port net are followed through buffers only. Every register found
  # on the way counts, so a port that feeds two registers is measured to both.
  set results {}
  set ports 0
  foreach bus $buses {
    set bus_ports 0
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if { ![string match "$bus\\\[*\\\]" $port] } {
        continue
      }
      incr bus_ports
      if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
        cannot "port $port is not placed"
      }
      lassign [centre [$bterm getBBox]] pin_x pin_y

      set found {}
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
            lappend found $inst
          } elseif { [dict exists $buffer_masters [[$inst getMaster] getName]] } {
            foreach output [$inst getITerms] {
              if { [$output isOutputSignal] } {
                lappend nets [$output getNet]
              }
            }
          }
        }
      }
      if { $found eq {} } {
        cannot "port $port reaches no register through buffers"
      }
      foreach inst $found {
        if { ![$inst isPlaced] } {
          cannot "register [$inst getName] is not placed"
        }
        lassign [centre [$inst getBBox]] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        lappend results [list $port [$inst getName] $distance]
      }
    }
    if { $bus_ports == 0 } {
      cannot "no port of $bus"
    }
    incr ports $bus_ports
  }
  if { $ports != $expected_ports } {
    cannot "$ports lane input ports, $expected_ports expected"
  }

  # per bus
  # Distances are Manhattan, from the centre of the pin shape to the centre of the
  # register cell.
  puts "lane port registers of [file tail $::env(DATABASE)]: $ports ports, [llength $results] registers"
  puts [format "  %-11s %6s %8s %9s  %s" bus ports "> limit" worst port]
  foreach bus $buses {
    set count 0
    set over 0
    set worst {"" "" -1.0}
    foreach result $results {
      lassign $result port register distance
      if { ![string match "$bus\\\[*\\\]" $port] } {
        continue
      }
      incr count
      if { $distance > $limit } {
        incr over
      }
      if { $distance > [lindex $worst 2] } {
        set worst $result
      }
    }
    puts [format "  %-11s %6d %8d %6.2f um  %s" $bus $count $over [lindex $worst 2] [lindex $worst 0]]
  }

  # beyond the limit
  set sorted [lsort -real -decreasing -index 2 $results]
  set beyond {}
  foreach result $sorted {
    lassign $result port register distance
    if { $distance > $limit } {
      lappend beyond $result
      puts [format "  beyond %.0f um: %-15s %7.2f um  %s" $limit $port $distance $register]
    }
  }

  lassign [lindex $sorted 0] worst_port worst_register worst_distance
  set median [lindex $sorted [expr { [llength $sorted] / 2 }] 2]
  set summary [format "%d of %d beyond %.0f um, median %.2f um, worst %.2f um (%s, %s)" [llength $beyond] \
    [llength $results] $limit $median $worst_distance $worst_port $worst_register]
  if { [llength $beyond] == 0 } {
    puts "lane_register_distance: PASS, $summary"
    exit 0
  }
  puts "lane_register_distance: FAIL, $summary"
  exit 1
} message] } {
  cannot $message
}
