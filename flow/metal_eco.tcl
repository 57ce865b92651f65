# Metal-only ECO on the release 1.2 layout (the spare variant), from the edits of
# scripts/eco/spare_map.py, written as 6_1_fill.odb of the flow variant metal.

# DEF
# The wires of a net in the NETS section, as rectangles and vias. A segment extends by
# half its width past each end unless the point gives its own extension; the width is
# the layer's own or that of the net's non-default rule. A patch (RECT) also carries the
# point that it hangs on.
proc def_wires { stanza widths rule_widths via_layers } {
  set tokens [regexp -all -inline {\S+} $stanza]
  set rule ""
  set index [lsearch -exact $tokens NONDEFAULTRULE]
  if { $index >= 0 } {
    set rule [lindex $tokens [expr { $index + 1 }]]
  }
  set shapes {}
  set count [llength $tokens]
  set index 0
  while { $index < $count } {
    set token [lindex $tokens $index]
    incr index
    if { $token ni {ROUTED FIXED COVER NOSHIELD} || [lindex $tokens [expr { $index - 2 }]] ne "+" } {
      continue
    }
    set layer ""
    set x ""
    set y ""
    set start_extension ""
    set taper 0
    while { $index < $count } {
      set token [lindex $tokens $index]
      if { $token eq "+" || $token eq ";" } {
        break
      }
      incr index
      if { $token eq "NEW" } {
        set layer [lindex $tokens $index]
        incr index
        set x ""
        set y ""
        set start_extension ""
        set taper 0
        continue
      }
      if { $layer eq "" } {
        set layer $token
        continue
      }
      switch -- $token {
        TAPER { set taper 1 ; continue }
        TAPERRULE { incr index ; set taper 1 ; continue }
        MASK { incr index ; continue }
        STYLE { error "metal_eco: wire style in $stanza" }
        VIRTUAL {
          lassign [lrange $tokens [expr { $index + 1 }] [expr { $index + 2 }]] x y
          incr index 4
          continue
        }
        RECT {
          lassign [lrange $tokens [expr { $index + 1 }] [expr { $index + 4 }]] dx1 dy1 dx2 dy2
          incr index 6
          lappend shapes [list rect $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] \
            [expr { $x + $dx2 }] [expr { $y + $dy2 }] $x $y]
          continue
        }
        ( {
          set close [lsearch -exact -start $index $tokens )]
          set point [lrange $tokens $index [expr { $close - 1 }]]
          set index [expr { $close + 1 }]
          set new_x [expr { [lindex $point 0] eq "*" ? $x : [lindex $point 0] }]
          set new_y [expr { [lindex $point 1] eq "*" ? $y : [lindex $point 1] }]
          if { !$taper && $rule ne "" && [dict exists $rule_widths $rule $layer] } {
            set width [dict get $rule_widths $rule $layer]
          } else {
            set width [dict get $widths $layer]
          }
          set extension [expr { [llength $point] > 2 ? [lindex $point 2] : "" }]
          if { $x ne "" } {
            set from [expr { $start_extension eq "" ? $width / 2 : $start_extension }]
            set to [expr { $extension eq "" ? $width / 2 : $extension }]
            lappend shapes [list segment $layer $width $x $y $from $new_x $new_y $to]
          }
          set x $new_x
          set y $new_y
          set start_extension $extension
          continue
        }
        default {
          # a via at the current point; the path goes on in the via's other layer
          if { ![dict exists $via_layers $token] } {
            error "metal_eco: unknown via or keyword $token in $stanza"
          }
          if { [lindex $tokens $index] in {N S E W FN FS FE FW} } {
            error "metal_eco: rotated via in $stanza"
          }
          lappend shapes [list via $token $x $y]
          lassign [dict get $via_layers $token] bottom top
          set layer [expr { $layer eq $bottom ? $top : $bottom }]
          set start_extension ""
        }
      }
    }
  }
  return $shapes
}

# A segment as its rectangle.
proc segment_box { shape } {
  lassign $shape - layer width x1 y1 extension1 x2 y2 extension2
  set half [expr { $width / 2 }]
  if { $x1 > $x2 || $y1 > $y2 } {
    lassign [list $x2 $y2 $extension2 $x1 $y1 $extension1] x1 y1 extension1 x2 y2 extension2
  }
  if { $y1 == $y2 } {
    return [list [expr { $x1 - $extension1 }] [expr { $y1 - $half }] [expr { $x2 + $extension2 }] [expr { $y2 + $half }]]
  }
  return [list [expr { $x1 - $half }] [expr { $y1 - $extension1 }] [expr { $x2 + $half }] [expr { $y2 + $extension2 }]]
}

# The stanzas of a DEF section, one string each, and the text before and after it.
proc def_section { text name } {
  set start [string first "\n$name " $text]
  if { $start < 0 } {
    error "metal_eco: no $name section"
  }
  incr start
  set body [string first "\n" $text $start]
  set end [string first "\nEND $name" $text $body]
  if { $end < 0 } {
    error "metal_eco: no end of the $name section"
  }
  set stanzas {}
  set current ""
  foreach line [split [string range $text [expr { $body + 1 }] $end] "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    append current $line "\n"
    if { [string match "*;" [string trimright $line]] } {
      lappend stanzas $current
      set current ""
    }
  }
  if { [string trim $current] ne "" } {
    error "metal_eco: unterminated stanza in $name"
  }
  return [list [string range $text 0 $body] $stanzas [string range $text [expr { $end + 1 }] end]]
}

proc stanza_name { stanza } {
  return [lindex [regexp -all -inline {\S+} $stanza] 1]
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Layer widths, non-default rule widths and the layers of every via, from the loaded
# technology and the DEF's own sections.
proc def_rules { text } {
  set tech [ord::get_db_tech]
  set widths {}
  set via_layers {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      dict set widths [$layer getName] [$layer getWidth]
    }
  }
  foreach via [$tech getVias] {
    dict set via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  set rule_widths {}
  if { [string first "\nNONDEFAULTRULES " $text] >= 0 } {
    foreach stanza [lindex [def_section $text NONDEFAULTRULES] 1] {
      set name [stanza_name $stanza]
      foreach {- layer width} [regexp -all -inline {LAYER\s+(\S+)\s+WIDTH\s+(\d+)} $stanza] {
        dict set rule_widths $name $layer $width
      }
    }
  }
  if { [string first "\nVIAS " $text] >= 0 } {
    foreach stanza [lindex [def_section $text VIAS] 1] {
      set name [stanza_name $stanza]
      if { [regexp {\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)} $stanza - bottom top] } {
        dict set via_layers $name [list $bottom $top]
      } else {
        set layers {}
        foreach {- layer} [regexp -all -inline {RECT\s+(\S+)} $stanza] {
          if { [dict exists $widths $layer] && $layer ni $layers } {
            lappend layers $layer
          }
        }
        if { [llength $layers] != 2 } {
          error "metal_eco: via $name has no two metal layers"
        }
        dict set via_layers $name $layers
      }
    }
  }
  return [list $widths $rule_widths $via_layers]
}

proc read_lefs { } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  if { [info exists ::env(ADDITIONAL_LEFS)] } {
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
  }
}

proc list_file { path } {
  return [regexp -all -inline {\S+} [read_text $path]]
}

# route session
# The flow runs the edits; the routing and the writing of the result each run in a
# session of their own from DEF (METAL_STEP=route, METAL_STEP=write). Wire type FIXED
# and dont_touch do not stop the router from moving a signal net's wires, so every net
# but the ones to route goes into SPECIALNETS here, trimmed nets included, its wires as
# special wires of the same rectangles, and the router keeps them as they are.
proc route_session { } {
  read_lefs
  set text [read_text $::env(METAL_DEF)]
  lassign [def_rules $text] widths rule_widths via_layers
  set touched {}
  foreach name [list_file $::env(METAL_TOUCHED)] {
    dict set touched $name 1
  }

  lassign [def_section $text NETS] head nets tail
  set kept {}
  set held {}
  foreach stanza $nets {
    set name [stanza_name $stanza]
    if { [dict exists $touched $name] } {
      lappend kept $stanza
      continue
    }
    set tokens [regexp -all -inline {\S+} $stanza]
    set first [lsearch -exact $tokens +]
    set connections [lrange $tokens 0 [expr { $first < 0 ? [llength $tokens] - 2 : $first - 1 }]]
    set use SIGNAL
    regexp {\+\s*USE\s+(\S+)} $stanza - use
    set paths {}
    set rects {}
    foreach shape [def_wires $stanza $widths $rule_widths $via_layers] {
      switch [lindex $shape 0] {
        segment {
          lassign $shape - layer width x1 y1 extension1 x2 y2 extension2
          lappend paths "$layer $width ( $x1 $y1 $extension1 ) ( $x2 $y2 $extension2 )"
        }
        via {
          lassign $shape - via x y
          lassign [dict get $via_layers $via] bottom
          lappend paths "$bottom [dict get $widths $bottom] ( $x $y ) $via"
        }
        rect {
          lassign $shape - layer x1 y1 x2 y2
          lappend rects "+ RECT $layer ( $x1 $y1 ) ( $x2 $y2 )"
        }
      }
    }
    set special "[join $connections] + USE $use"
    if { [llength $paths] } {
      append special " + ROUTED [join $paths "\n      NEW "]"
    }
    if { [llength $rects] } {
      append special " [join $rects]"
    }
    lappend held "$special ;\n"
  }
  set head [regsub {\nNETS \d+ ;} $head "\nNETS [llength $kept] ;"]
  set text "$head[join $kept ""]$tail"
  if { [string first "\nSPECIALNETS " $text] < 0 } {
    set at [string first "\nNETS " $text]
    set text "[string range $text 0 $at]SPECIALNETS 0 ;\nEND SPECIALNETS\n\n[string range $text [expr { $at + 1 }] end]"
  }
  lassign [def_section $text SPECIALNETS] head specials tail
  set head [regsub {\nSPECIALNETS \d+ ;} $head "\nSPECIALNETS [expr { [llength $specials] + [llength $held] }] ;"]
  write_text $::env(METAL_ROUTE_DEF) "$head[join $specials ""][join $held ""]$tail"
  puts "metal_eco: [llength $held] nets held as special nets, [llength $kept] left to route"

  read_def $::env(METAL_ROUTE_DEF)


  source $::env(FASTROUTE_TCL)
  set top $::env(METAL_TOP_LAYER)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top
  global_route -verbose
  set report $::env(METAL_ROUTE_REPORT)
  file delete -force $report
  detailed_route -output_drc $report -droute_end_iter 32 -verbose 1
  set violations 0
  if { [file exists $report] } {
    set violations [regexp -all {violation type} [read_text $report]]
  }
  set unrouted 0
  foreach name [dict keys $touched] {
    set net [[ord::get_db_block] findNet $name]
    if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
      incr unrouted
    }
  }
  puts "metal_eco: routing up to $top left $violations violations and $unrouted unrouted nets"
  write_def $::env(METAL_ROUTED_DEF)
  if { $violations || $unrouted } {
    exit 1
  }
}

# Every net with its pins, one line each, to compare the written result with the edits.
proc connections { block } {
  set lines {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend lines "[$net getName] [lsort $pins]"
  }
  return [lsort $lines]
}

# write session
# The result from the patched DEF with the routed nets' new wires, the spares that were
# not taken set dont_touch again (DEF carries none).
proc write_session { } {
  read_lefs
  read_def $::env(METAL_DEF)
  set block [ord::get_db_block]
  set taken [list_file $::env(METAL_TAKEN)]
  set kept 0
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] && [lsearch -exact $taken [$inst getName]] < 0 } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "metal_eco: dont_touch set again on $kept spare cells, [llength $taken] taken"

  # DEF reads a LOCKED cell back as FIRM.
  set locked [list_file $::env(METAL_LOCKED)]
  foreach name $locked {
    [$block findInst $name] setPlacementStatus LOCKED
  }
  puts "metal_eco: [llength $locked] cells LOCKED again"

  set expected [split [string trimright [read_text $::env(METAL_CONNECTIONS)] "\n"] "\n"]
  set written [connections $block]
  if { $written ne $expected } {
    set differences {}
    foreach line $expected {
      dict set differences $line "missing:"
    }
    foreach line $written {
      if { [dict exists $differences $line] } {
        dict unset differences $line
      } else {
        dict set differences $line "new:"
      }
    }
    set shown [lrange [lmap {line kind} $differences { list $kind $line }] 0 5]
    error "metal_eco: the written nets differ from the edits in [dict size $differences] lines: [join $shown {; }]"
  }
  puts "metal_eco: [llength $written] nets with the edits' pins"
  write_db $::env(METAL_ODB)
  write_def $::env(METAL_WRITTEN_DEF)
}

if { [info exists ::env(METAL_STEP)] } {
  switch $::env(METAL_STEP) {
    route { route_session }
    write { write_session }
    default { error "metal_eco: unknown step $::env(METAL_STEP)" }
  }
  exit 0
}

# edits
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 1_synth.sdc
set block [ord::get_db_block]
set metal_results [file join [file dirname $::env(RESULTS_DIR)] metal]
set metal_reports [file join [file dirname $::env(REPORTS_DIR)] metal]
set metal_logs [file join [file dirname $::env(LOG_DIR)] metal]
set work [file join [file dirname $::env(OBJECTS_DIR)] metal metal_eco]
file mkdir $metal_results $metal_reports $metal_logs $work

if { ![info exists ::env(METAL_EDITS)] || ![file exists $::env(METAL_EDITS)] } {
  error "metal_eco: no edits (METAL_EDITS)"
}
source $::env(METAL_EDITS)

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
write_def $work/start.def

# A net's copy nearest to a place: each buffer below it passes the same logic.
proc nearest_copy { net x y } {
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

# The net of an input port: the output of its input buffer where it has one.
proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    error "metal_eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach iterm [[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# The net that a reference of spare_map.py names, seen from the pin that takes it.
proc source_net { block reference x y } {
  switch [lindex $reference 0] {
    old {
      foreach candidate [lrange $reference 1 end] {
        lassign $candidate - instance pin
        set inst [$block findInst $instance]
        if { $inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL" } {
          return [nearest_copy [[$inst findITerm $pin] getNet] $x $y]
        }
      }
      error "metal_eco: none of the layout's pins stands for $reference"
    }
    port {
      return [nearest_copy [port_net $block [lindex $reference 1]] $x $y]
    }
    spare {
      return [dict get $::spare_outputs [lindex $reference 1]]
    }
    default {
      error "metal_eco: unknown reference $reference"
    }
  }
}

# Whether a net carries what a reference names: its driver, looking up through buffers,
# is one of the reference's pins (or its port, or its group's tie cell).
proc carries { block net reference } {
  for { set step 0 } { $step < 32 } { incr step } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    switch [lindex $reference 0] {
      port {
        foreach bterm [$net getBTerms] {
          if { [$bterm getName] eq [lindex $reference 1] } {
            return 1
          }
        }
      }
      tie {
        return [string match spare_tie_* [$net getName]]
      }
      old {
        if { $driver ne "" } {
          foreach candidate [lrange $reference 1 end] {
            lassign $candidate - instance pin
            if { [[$driver getInst] getName] eq $instance && [[$driver getMTerm] getName] eq $pin } {
              return 1
            }
          }
        }
      }
    }
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set touched {}
proc touch { net } {
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::touched [$net getName] $net
  }
}

set gained {}
set lost {}
proc gain { net } {
  touch $net
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict set ::gained [$net getName] 1
  }
}
proc lose { net iterm } {
  touch $net
  if { $net ne "NULL" && ![$net isSpecial] } {
    dict lappend ::lost [$net getName] $iterm
  }
}

# spares taken
# Each loses dont_touch before its pins move, since OpenDB refuses to connect a pin of
# a dont_touch instance; its inputs leave the group's tie net.
set ::spare_outputs {}
set taken {}
foreach entry $metal_spares {
  lassign $entry name master pins output net_name
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    error "metal_eco: no spare $name ($master) in the layout"
  }
  if { ![$inst isDoNotTouch] || [[$inst findITerm $output] getNet] ne "NULL" } {
    error "metal_eco: spare $name is in use already"
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output] connect $net
  gain $net
  dict set ::spare_outputs $name $net
  lappend taken $name
}
foreach entry $metal_spares {
  lassign $entry name master pins
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  foreach pin $pins {
    set iterm [$inst findITerm [lindex $pin 0]]
    set tie [$iterm getNet]
    if { $tie eq "NULL" || ![string match spare_tie_* [$tie getName]] } {
      error "metal_eco: $name/[lindex $pin 0] is not on its group's tie net"
    }
    set net [source_net $block [lrange $pin 1 end] $x $y]
    lose $tie $iterm
    $iterm disconnect
    $iterm connect $net
    gain $net
  }
  puts "metal_eco: spare $name ($master) taken"
}

# rewired pins
foreach entry $metal_rewires {
  lassign $entry instance pin current reference
  set inst [$block findInst $instance]
  if { $inst eq "NULL" || [$inst findITerm $pin] eq "NULL" } {
    error "metal_eco: no pin $instance/$pin in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old eq "NULL" || ![carries $block $old $current] } {
    error "metal_eco: $instance/$pin is not on the net of $current"
  }
  lassign [$inst getLocation] x y
  set net [source_net $block $reference $x $y]
  lose $old $iterm
  $iterm disconnect
  $iterm connect $net
  gain $net
  puts "metal_eco: $instance/$pin moved from [$old getName] to [$net getName]"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] ||
       [dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] } {
    error "metal_eco: cell $name changed"
  }
}
if { [llength [$block getInsts]] != [dict size $before] } {
  error "metal_eco: the edits changed the cell count"
}

# trims
# A net that only lost pins keeps its wires but for the branch to each lost pin: the
# shapes on that pin, and from there back to the first point where the wiring branches
# or meets a pin that stays. Points are a layer and a point of the DEF's centre lines,
# so a wire that another shape ends inside is split there. The rest must still join
# every remaining pin in one piece and keep off the lost pins, or the net is routed
# again like the nets that gained a pin.

# The boxes of an instance pin on its layers, placed.
proc pin_boxes { iterm } {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set orient [$inst getOrient]
  if { $orient ni {R0 MX MY R180} } {
    error "$name is on a cell turned $orient"
  }
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] eq "NULL" } {
        error "$name has a via in its shapes"
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if { $orient in {MY R180} } {
        lassign [list [expr { $width - $x2 }] [expr { $width - $x1 }]] x1 x2
      }
      if { $orient in {MX R180} } {
        lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
      }
      lappend boxes [list [[$box getTechLayer] getName] [expr { $x + $x1 }] [expr { $y + $y1 }] \
        [expr { $x + $x2 }] [expr { $y + $y2 }]]
    }
  }
  if { ![llength $boxes] } {
    error "$name has no shapes"
  }

  # The placed boxes must span the pin's own bounding box, to catch a cell origin
  # that is not its corner.
  set bbox [$iterm getBBox]
  set span [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 4 }]]]
  if { $span ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] } {
    error "the shapes of $name do not fall on its bounding box"
  }
  return $boxes
}

proc port_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc via_boxes { name } {
  set via [[ord::get_db_block] findVia $name]
  if { $via eq "NULL" } {
    set via [[ord::get_db_tech] findVia $name]
  }
  if { $via eq "NULL" } {
    error "no via $name in the database"
  }
  return [lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# Two boxes touch when they share a layer and at least an edge; a corner alone does
# not join two wires.
proc boxes_touch { first second } {
  lassign $first layer x1 y1 x2 y2
  lassign $second other_layer other_x1 other_y1 other_x2 other_y2
  if { $layer ne $other_layer } {
    return 0
  }
  set overlap_x [expr { min($x2, $other_x2) - max($x1, $other_x1) }]
  set overlap_y [expr { min($y2, $other_y2) - max($y1, $other_y1) }]
  return [expr { $overlap_x >= 0 && $overlap_y >= 0 && $overlap_x + $overlap_y > 0 }]
}

proc any_touch { boxes others } {
  foreach box $boxes {
    foreach other $others {
      if { [boxes_touch $box $other] } {
        return 1
      }
    }
  }
  return 0
}

# Whether groups of boxes (a shape with its via cut, or a pin) form a single piece.
proc one_piece { groups } {
  set count [llength $groups]
  if { $count < 2 } {
    return 1
  }
  set reached [dict create 0 1]
  set queue {0}
  while { [llength $queue] } {
    set current [lindex $groups [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    for { set index 0 } { $index < $count } { incr index } {
      if { ![dict exists $reached $index] && [any_touch $current [lindex $groups $index]] } {
        dict set reached $index 1
        lappend queue $index
      }
    }
  }
  return [expr { [dict size $reached] == $count }]
}

# A net stanza split at its wiring statement: the text before it, its keyword, its paths
# (each one after NEW) and the text after it.
proc wiring_pieces { stanza } {
  set statements [regexp -all -indices -inline {\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s} $stanza]
  if { ![llength $statements] } {
    return [list $stanza "" {} ""]
  }
  if { [llength $statements] > 1 } {
    error "it has more than one wiring statement"
  }
  lassign [lindex $statements 0] start end
  regexp {(ROUTED|FIXED|COVER|NOSHIELD)} [string range $stanza $start $end] - keyword
  if { ![regexp -indices -start $end {\s\+\s|;} $stanza stop] } {
    error "its wiring has no end"
  }
  set stop [lindex $stop 0]
  set body [string trim [string range $stanza [expr { $end + 1 }] [expr { $stop - 1 }]]]
  set pieces [lmap piece [split [regsub -all {\s+NEW\s+} $body "\x01"] "\x01"] { string trim $piece }]
  return [list [string range $stanza 0 [expr { $start - 1 }]] $keyword $pieces [string range $stanza $stop end]]
}

proc join_wiring { before keyword pieces after } {
  if { ![llength $pieces] } {
    return "[string trimright $before] [string trimleft $after]"
  }
  return "$before+ $keyword [join $pieces "\n      NEW "] [string trimleft $after]"
}

# A stanza with no wiring is left as it is, line end included, since the next stanza
# would otherwise run on after it and be lost when the stanzas are split again.
proc unwired { stanza } {
  lassign [wiring_pieces $stanza] before keyword pieces after
  if { $keyword eq "" } {
    return $stanza
  }
  return [join_wiring $before $keyword {} $after]
}

# The stanza of a net less the branches to its lost pins, and the shapes taken off.
proc trim_net { net lost_iterms stanza rules } {
  lassign $rules widths rule_widths via_layers
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [port_boxes $bterm]
  }
  if { [llength $pins] < 2 } {
    error "it keeps fewer than two pins"
  }
  set pin_boxes [concat {*}$pins]
  set lost {}
  foreach iterm $lost_iterms {
    lappend lost "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_boxes $iterm]
  }

  # shapes
  lassign [wiring_pieces $stanza] before keyword pieces after
  if { ![llength $pieces] } {
    error "it has no wires"
  }
  set prefix "- net +"
  if { [regexp {\+\s*NONDEFAULTRULE\s+(\S+)} $stanza - rule] } {
    append prefix " NONDEFAULTRULE $rule +"
  }
  set shapes {}
  set piece 0
  foreach text $pieces {
    foreach shape [def_wires "$prefix $keyword $text ;" $widths $rule_widths $via_layers] {
      switch [lindex $shape 0] {
        segment {
          lassign $shape - layer width x1 y1 - x2 y2
          if { $x1 != $x2 && $y1 != $y2 } {
            error "a wire on $layer runs at an angle"
          }
          set kind [expr { $x1 == $x2 && $y1 == $y2 ? "patch" : "wire" }]
          set points [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
          set boxes [list [list $layer {*}[segment_box $shape]]]
          set label "$layer ($x1 $y1)-($x2 $y2)"
        }
        rect {
          lassign $shape - layer x1 y1 x2 y2 x y
          set kind patch
          set points [list [list $layer $x $y]]
          set boxes [list [list $layer $x1 $y1 $x2 $y2]]
          set label "$layer patch at ($x $y)"
        }
        via {
          lassign $shape - via x y
          lassign [dict get $via_layers $via] bottom top
          set kind via
          set points [list [list $bottom $x $y] [list $top $x $y]]
          set boxes [lmap box [via_boxes $via] {
            lassign $box layer x1 y1 x2 y2
            list $layer [expr { $x + $x1 }] [expr { $y + $y1 }] [expr { $x + $x2 }] [expr { $y + $y2 }]
          }]
          set label "$via at ($x $y)"
        }
      }
      lappend shapes [dict create piece $piece kind $kind points $points boxes $boxes label $label]
    }
    incr piece
  }

  # point graph
  set on_layer {}
  foreach shape $shapes {
    foreach point [dict get $shape points] {
      dict set on_layer $point 1
    }
  }
  set edges {}
  set at {}
  set shape_edges {}
  set patches_at {}
  set index 0
  foreach shape $shapes {
    set points [dict get $shape points]
    set stops {}
    switch [dict get $shape kind] {
      patch {
        dict lappend patches_at [lindex $points 0] $index
      }
      via {
        set stops $points
      }
      wire {
        lassign [lindex $points 0] layer x1 y1
        lassign [lindex $points 1] - x2 y2
        set along [expr { $x1 == $x2 ? 2 : 1 }]
        set low [expr { min([lindex $points 0 $along], [lindex $points 1 $along]) }]
        set high [expr { max([lindex $points 0 $along], [lindex $points 1 $along]) }]
        set stops $points
        foreach point [dict keys $on_layer] {
          set across [expr { 3 - $along }]
          if { [lindex $point 0] eq $layer && [lindex $point $across] == [lindex $points 0 $across] &&
               [lindex $point $along] > $low && [lindex $point $along] < $high } {
            lappend stops $point
          }
        }
        set stops [lsort -integer -index $along $stops]
      }
    }
    foreach from [lrange $stops 0 end-1] to [lrange $stops 1 end] {
      dict lappend at $from [llength $edges]
      dict lappend at $to [llength $edges]
      dict lappend shape_edges $index [llength $edges]
      lappend edges [list $index $from $to]
    }
    incr index
  }

  # pins reached
  set pinned {}
  set access {}
  set index 0
  foreach shape $shapes {
    if { [any_touch [dict get $shape boxes] $pin_boxes] } {
      dict set pinned $index 1
    }
    incr index
  }
  foreach {name boxes} $lost {
    set found 0
    set index 0
    foreach shape $shapes {
      if { [any_touch [dict get $shape boxes] $boxes] } {
        if { [dict exists $pinned $index] } {
          error "[dict get $shape label] on $name also reaches a pin that stays"
        }
        dict set access $index 1
        set found 1
      }
      incr index
    }
    if { !$found } {
      error "no wire lands on $name"
    }
  }
  set groups [lmap shape $shapes { dict get $shape boxes }]
  if { ![one_piece [concat $groups $pins [dict values $lost]]] } {
    error "its wires do not join all its pins in one piece"
  }

  # branch
  set gone {}
  set queue {}
  foreach index [dict keys $access] {
    if { [dict exists $shape_edges $index] } {
      foreach edge [dict get $shape_edges $index] {
        dict set gone $edge 1
      }
    }
    lappend queue {*}[dict get [lindex $shapes $index] points]
  }
  set visited {}
  while { [llength $queue] } {
    set point [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set visited $point 1
    set live {}
    if { [dict exists $at $point] } {
      foreach edge [dict get $at $point] {
        if { ![dict exists $gone $edge] } {
          lappend live $edge
        }
      }
    }
    if { [llength $live] != 1 } {
      continue
    }
    lassign [lindex $edges [lindex $live 0]] index from to
    set stays [dict exists $pinned $index]
    if { [dict exists $patches_at $point] } {
      foreach patch [dict get $patches_at $point] {
        if { [dict exists $pinned $patch] } {
          set stays 1
        }
      }
    }
    if { $stays } {
      continue
    }
    dict set gone [lindex $live 0] 1
    lappend queue [expr { $from eq $point ? $to : $from }]
  }

  # A patch goes with the last wire or via at its point; a wire goes whole or not at all.
  set removed {}
  set index 0
  foreach shape $shapes {
    if { [dict get $shape kind] eq "patch" } {
      set point [lindex [dict get $shape points] 0]
      set bare 0
      if { [dict exists $visited $point] && [dict exists $at $point] && ![dict exists $pinned $index] } {
        set bare 1
        foreach edge [dict get $at $point] {
          if { ![dict exists $gone $edge] } {
            set bare 0
          }
        }
      }
      if { $bare || [dict exists $access $index] } {
        dict set removed $index 1
      }
    } else {
      set cut 0
      foreach edge [dict get $shape_edges $index] {
        if { [dict exists $gone $edge] } {
          incr cut
        }
      }
      if { $cut == [llength [dict get $shape_edges $index]] } {
        dict set removed $index 1
      } elseif { $cut } {
        error "[dict get $shape label] would have to be cut short"
      }
    }
    incr index
  }

  # checks
  set kept_pieces {}
  set kept_groups {}
  set labels {}
  for { set piece 0 } { $piece < [llength $pieces] } { incr piece } {
    set taken 0
    set left 0
    set index 0
    foreach shape $shapes {
      if { [dict get $shape piece] == $piece } {
        if { [dict exists $removed $index] } {
          incr taken
          lappend labels [dict get $shape label]
        } else {
          incr left
          lappend kept_groups [dict get $shape boxes]
        }
      }
      incr index
    }
    if { $taken && $left } {
      error "the path [lindex $pieces $piece] would have to be split"
    }
    if { $left } {
      lappend kept_pieces [lindex $pieces $piece]
    }
  }
  if { ![one_piece [concat $kept_groups $pins]] } {
    error "the rest of its wires would not join its pins in one piece"
  }
  if { [any_touch [concat {*}$kept_groups] [concat {*}[dict values $lost]]] } {
    error "a wire would stay on a lost pin"
  }
  return [list [join_wiring $before $keyword $kept_pieces $after] $labels]
}

proc write_patched { path head stanzas tail trims route } {
  set spliced {}
  foreach stanza $stanzas {
    set name [stanza_name $stanza]
    if { [dict exists $trims $name] } {
      set stanza [dict get $trims $name]
    } elseif { $name in $route } {
      set stanza [unwired $stanza]
    }
    lappend spliced $stanza
  }
  write_text $path "$head[join $spliced ""]$tail"
}

# Nets that gained a pin lose their wires here, every other net keeps its own for now.
set pins 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if { ![dict exists $lost $name] || [dict exists $gained $name] } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  incr pins [llength [$net getITerms]]
}
puts "metal_eco: [dict size $touched] nets changed ([join [lsort [dict keys $touched]]]), $pins pins"
write_text $work/taken.txt "[join $taken \n]\n"
write_text $work/connections.txt "[join [connections $block] \n]\n"
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    lappend locked [$inst getName]
  }
}
write_text $work/locked.txt "[join $locked \n]\n"
write_def $work/patched.def

set patched [read_text $work/patched.def]
set rules [def_rules $patched]
lassign [def_section $patched NETS] nets_head net_stanzas nets_tail
set trims {}
set seen {}
foreach stanza $net_stanzas {
  set name [stanza_name $stanza]
  if { ![dict exists $lost $name] || [dict exists $gained $name] } {
    continue
  }
  dict set seen $name 1
  set lost_pins {}
  foreach iterm [dict get $lost $name] {
    lappend lost_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if { [catch { trim_net [dict get $touched $name] [dict get $lost $name] $stanza $rules } result] } {
    puts "metal_eco: $name is routed again, since its branch to [join $lost_pins] cannot be trimmed: $result"
    continue
  }
  lassign $result trimmed labels
  dict set trims $name $trimmed
  puts "metal_eco: $name keeps its wires less the branch to [join $lost_pins]: [join $labels {, }]"
}
foreach name [dict keys $lost] {
  if { ![dict exists $gained $name] && ![dict exists $seen $name] } {
    error "metal_eco: no net $name in the DEF"
  }
}

# routing
# The nets to route go on the lowest layers that reach: each try allows one layer more,
# up to the flow's top signal layer.
proc route_tries { openroad work reports logs layers } {
  file delete {*}[glob -nocomplain $reports/metal_route_drc_*.rpt $logs/metal_route_*.log]
  foreach top [lrange $layers 1 end] {
    set log $logs/metal_route_$top.log
    set ::env(METAL_STEP) route
    set ::env(METAL_DEF) $work/patched.def
    set ::env(METAL_TOUCHED) $work/touched.txt
    set ::env(METAL_ROUTE_DEF) $work/held_$top.def
    set ::env(METAL_ROUTED_DEF) $work/routed_$top.def
    set ::env(METAL_ROUTE_REPORT) $reports/metal_route_drc_$top.rpt
    set ::env(METAL_TOP_LAYER) $top
    set status [catch { exec $openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [info script] > $log 2>@1 } message]
    unset ::env(METAL_STEP)
    catch { puts [exec grep -E {^metal_eco:|^\[(ERROR|WARNING) (DRT|GRT)} $log] }
    if { !$status } {
      puts "metal_eco: routed with $top as the top layer"
      return $work/routed_$top.def
    }
    if { [catch { exec grep -q "^metal_eco: routing up to $top left" $log }] } {
      error "metal_eco: the routing session stopped ($log): [exec tail -3 $log]"
    }
    puts "metal_eco: routing up to $top did not finish ($log)"
  }
  return ""
}

set openroad [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
set layers {}
for { set level [string range $::env(MIN_ROUTING_LAYER) 1 end] } { $level <= [string range $::env(MAX_ROUTING_LAYER) 1 end] } { incr level } {
  lappend layers M$level
}
set route {}
foreach name [dict keys $touched] {
  if { ![dict exists $trims $name] } {
    lappend route $name
  }
}
write_patched $work/patched.def $nets_head $net_stanzas $nets_tail $trims $route
write_text $work/touched.txt "[join $route \n]\n"
puts "metal_eco: [llength $route] nets to route ([join [lsort $route]]), [dict size $trims] trimmed"
set routed [route_tries $openroad $work $metal_reports $metal_logs $layers]

# A trimmed net stands in the way of the new routes, so with no clean try the trimmed
# nets are routed again as well.
if { $routed eq "" && [dict size $trims] } {
  puts "metal_eco: no clean route with [join [lsort [dict keys $trims]]] trimmed, so they are routed again"
  set trims {}
  set route [dict keys $touched]
  write_patched $work/patched.def $nets_head $net_stanzas $nets_tail $trims $route
  write_text $work/touched.txt "[join $route \n]\n"
  set routed [route_tries $openroad $work $metal_reports $metal_logs $layers]
}
if { $routed eq "" } {
  error "metal_eco: the changed nets could not be routed with every other net held"
}

# splice
# The routed nets' stanzas and any via that the router made come from the routed DEF.
set patched [read_text $work/patched.def]
set routed_text [read_text $routed]
set new_wires {}
foreach stanza [lindex [def_section $routed_text NETS] 1] {
  dict set new_wires [stanza_name $stanza] $stanza
}
lassign [def_section $patched NETS] head nets tail
set spliced {}
foreach stanza $nets {
  set name [stanza_name $stanza]
  if { $name in $route } {
    if { ![dict exists $new_wires $name] } {
      error "metal_eco: the routed DEF lacks net $name"
    }
    set stanza [dict get $new_wires $name]
  }
  lappend spliced $stanza
}
set patched "$head[join $spliced ""]$tail"
set vias {}
if { [string first "\nVIAS " $patched] >= 0 } {
  foreach stanza [lindex [def_section $patched VIAS] 1] {
    dict set vias [stanza_name $stanza] $stanza
  }
}
set added {}
if { [string first "\nVIAS " $routed_text] >= 0 } {
  foreach stanza [lindex [def_section $routed_text VIAS] 1] {
    set name [stanza_name $stanza]
    if { ![dict exists $vias $name] } {
      lappend added $stanza
    } elseif { [dict get $vias $name] ne $stanza } {
      error "metal_eco: via $name differs between the layout and the router's DEF"
    }
  }
}
if { [llength $added] } {
  lassign [def_section $patched VIAS] head stanzas tail
  set head [regsub {\nVIAS \d+ ;} $head "\nVIAS [expr { [llength $stanzas] + [llength $added] }] ;"]
  set patched "$head[join $stanzas ""][join $added ""]$tail"
}
write_text $work/final.def $patched

# layers
# A layer changes where a net's wires or vias on it differ from the start's, as [frozen]
# layers compares them. A shape that only passes to another net leaves the mask as it
# was, so the report also names the layers whose shapes changed.
proc layer_shapes { text } {
  lassign [def_rules $text] widths rule_widths via_layers
  set shapes {}
  foreach stanza [lindex [def_section $text NETS] 1] {
    set name [stanza_name $stanza]
    foreach shape [def_wires $stanza $widths $rule_widths $via_layers] {
      switch [lindex $shape 0] {
        segment { dict lappend shapes [lindex $shape 1] [list $name {*}[segment_box $shape]] }
        rect { dict lappend shapes [lindex $shape 1] [list $name {*}[lrange $shape 2 5]] }
        via {
          lassign $shape - via x y
          dict lappend shapes "via:$via" [list $name $x $y]
        }
      }
    }
  }
  if { [string first "\nSPECIALNETS " $text] >= 0 } {
    dict set shapes special [lindex [def_section $text SPECIALNETS] 1]
  }
  return $shapes
}

# The layers that a key of layer_shapes covers: a via its metals and its cut.
proc key_layers { key via_layers } {
  if { ![string match via:* $key] } {
    return [list $key]
  }
  set via [string range $key 4 end]
  lassign [dict get $via_layers $via] bottom top
  set tech_via [[ord::get_db_tech] findVia $via]
  set cut [[[[ord::get_db_tech] findLayer $bottom] getUpperLayer] getName]
  if { $tech_via ne "NULL" } {
    foreach box [$tech_via getBoxes] {
      if { [[$box getTechLayer] getType] eq "CUT" } {
        set cut [[$box getTechLayer] getName]
      }
    }
  }
  return [list $bottom $cut $top]
}

proc tech_order { layers } {
  set order {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [lsearch -exact $layers [$layer getName]] >= 0 } {
      lappend order [$layer getName]
    }
  }
  return $order
}

set start_shapes [layer_shapes [read_text $work/start.def]]
set final_shapes [layer_shapes $patched]
set via_layers [lindex [def_rules $patched] 2]
set changed {}
set masks {}
foreach key [lsort -unique [concat [dict keys $start_shapes] [dict keys $final_shapes]]] {
  set was [expr { [dict exists $start_shapes $key] ? [lsort [dict get $start_shapes $key]] : {} }]
  set now [expr { [dict exists $final_shapes $key] ? [lsort [dict get $final_shapes $key]] : {} }]
  if { $was eq $now } {
    continue
  }
  if { $key eq "special" } {
    error "metal_eco: the special nets changed"
  }
  lappend changed {*}[key_layers $key $via_layers]
  if { [lsort [lmap shape $was { lrange $shape 1 end }]] ne [lsort [lmap shape $now { lrange $shape 1 end }]] } {
    lappend masks {*}[key_layers $key $via_layers]
  }
}
set changed [tech_order [lsort -unique $changed]]
set masks [tech_order [lsort -unique $masks]]
write_text $metal_reports/metal_layers.rpt "changed: [join $changed]\nshapes changed: [join $masks]\n"
puts "metal_eco: layers changed: [join $changed] (by shape alone: [join $masks])"

# result
set ::env(METAL_STEP) write
set ::env(METAL_DEF) $work/final.def
set ::env(METAL_TAKEN) $work/taken.txt
set ::env(METAL_CONNECTIONS) $work/connections.txt
set ::env(METAL_LOCKED) $work/locked.txt
set ::env(METAL_ODB) $metal_results/6_1_fill.odb
set ::env(METAL_WRITTEN_DEF) $work/written.def
exec $openroad -exit -no_init -no_splash -threads 1 [info script] > $metal_logs/metal_write.log 2>@1
unset ::env(METAL_STEP)
puts [exec grep {^metal_eco:} $metal_logs/metal_write.log]

# The result read back must carry the same wires as the DEF it came from.
set written_shapes [layer_shapes [read_text $work/written.def]]
foreach key [dict keys $final_shapes] {
  if { ![dict exists $written_shapes $key] || [lsort [dict get $written_shapes $key]] ne [lsort [dict get $final_shapes $key]] } {
    error "metal_eco: the written database differs from its DEF on $key"
  }
}
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $metal_results/6_1_fill.sdc
