# One sign-off mode's SDC, read with the sign-off helper and written back without it
# openroad -exit flatten_sdc.tcl, driven by write_views.py through HANDOFF_* variables
set mode $::env(HANDOFF_MODE)
set sdc_files $::env(HANDOFF_SDC)
set helper $::env(HANDOFF_HELPER)
set body_file $::env(HANDOFF_BODY)
set corners {SS TT FF}

proc fail {message} {
  puts "flatten_sdc: $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CROSSINGS} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {![file readable $helper]} {
  fail "no sign-off SDC helper at $helper"
}

# libraries
# The kit's views as the flow reads them, with the SRAM's typical-only view at every corner.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [lsearch -all -inline -not [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*] *_250407.*]
      if {[llength $files] != 1} {
        fail "no single $group $flavour $corner Liberty in $library_dir"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  read_liberty -corner $corner $library_dir/fakeregfile_128x64.lib
}

# layout and parasitics
# The SPEF goes in ahead of the SDC, because the helper measures the tree while the SDC is read.
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1

# crossing list
set ::crossings {}
source $::env(HANDOFF_CROSSINGS)
set ::crossings_written 0
set ::arrivals 0
set ::references 0

set ::exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
  set_clock_groups set_disable_timing set_logic_zero set_logic_one set_logic_dc set_sense
  set_clock_sense create_generated_clock}
set ::body {}
set ::held {}
array set ::text {}

proc emit {line} {
  lappend ::body $line
}

# Comments above a command that writes nothing (a variable, a source) wait for the next
# command that writes something. At a blank line a bare label is dropped with them.
proc release {attached} {
  if {$attached || [sentence $::held]} {
    foreach line $::held {
      emit $line
    }
  }
  set ::held {}
}

proc sentence {comments} {
  set words [string trim [join [lmap line $comments { string trimleft $line "# " }] " "]]
  expr {[string length $words] > 0 && [string index $words end] eq "."}
}

proc wrapped {text {indent ""} {width 100}} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length $line] + [string length $word] + 1 > $width && $line ne "#" && $line ne "#$indent"} {
      lappend lines $line
      set line "#$indent"
    }
    append line " " $word
  }
  lappend lines $line
  return $lines
}

# object lists
proc name_of {object} {
  switch [sta::object_type $object] {
    LibertyCell { return [[$object liberty_library] name]/[$object name] }
    Clock { return [get_name $object] }
    default { return [get_full_name $object] }
  }
}

proc is_object {word} {
  expr {[regexp {^_[0-9a-f]+_p_\w+$} $word]}
}

proc objects_text {value} {
  if {![llength $value] || ![is_object [lindex $value 0]]} {
    return $value
  }
  set commands {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells}
  set kinds [lsort -unique [lmap object $value { sta::object_type $object }]]
  if {[llength $kinds] != 1 || ![dict exists $commands $kinds]} {
    fail "cannot write a collection of [join $kinds {, }]"
  }
  set names [lmap object $value { name_of $object }]
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      fail "cannot write the name '$name'"
    }
  }
  return "\[[dict get $commands $kinds] {[join $names]}\]"
}

# Index of the brace or bracket that closes the one the text starts with.
proc closing {text} {
  set open [string index $text 0]
  set close [string map {"\{" "\}" "\[" "\]"} $open]
  set depth 0
  for {set at 0} {$at < [string length $text]} {incr at} {
    set char [string index $text $at]
    if {$char eq "\\"} {
      incr at
    } elseif {$char eq $open} {
      incr depth
    } elseif {$char eq $close && [incr depth -1] == 0} {
      return $at
    }
  }
  fail "unbalanced $open in '$text'"
}

proc variable_text {variable} {
  if {![info exists ::text($variable)]} {
    fail "no value for \$$variable"
  }
  return $::text($variable)
}

# A single call without filters, objects or variables, which reads as it stands.
proc plain_call {expression} {
  if {[string index $expression 0] ne "\[" || [closing $expression] != [string length $expression] - 1} {
    return 0
  }
  expr {![regexp {\-filter|\-of_objects|\$\w|\[} [regsub -all {\{[^{}]*\}} [string range $expression 1 end-1] {}]]}
}

# The command as SDC text: calls that filter or take objects become name lists, and
# variables become their text. Braced words stay as they are.
proc render {command} {
  set result ""
  while {$command ne ""} {
    set char [string index $command 0]
    if {$char eq "\{" || $char eq "\["} {
      set end [closing $command]
      set piece [string range $command 0 $end]
      set command [string range $command [expr {$end + 1}] end]
      set call [string range $piece 1 end-1]
      if {$piece eq "\{*\}" && [regexp {^\$(\w+)(.*)$} $command -> variable command]} {
        append result [variable_text $variable]
      } elseif {$char eq "\[" && ![plain_call $piece]} {
        append result [objects_text [uplevel #0 $call]]
      } else {
        append result $piece
      }
    } elseif {[regexp {^\$(\w+)(.*)$} $command -> variable command]} {
      append result [variable_text $variable]
    } else {
      set length [expr {$char eq "\\" ? 2 : 1}]
      append result [string range $command 0 $length-1]
      set command [string range $command $length end]
    }
  }
  return $result
}

# at_mean_arrival's words, and a comment with the arrivals it was chosen from.
proc arrival_text {clock value} {
  set words [lmap word $value { expr {[is_object $word] ? [objects_text [list $word]] : $word} }]
  incr ::arrivals
  set at [lsearch -exact $value -reference_pin]
  if {$at < 0} {
    return [list [join $words] [wrapped "$clock reaches no register in $::mode, so its budgets count from its edge at the port."]]
  }
  incr ::references
  set pin [lindex $value $at+1]
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
  set figures {}
  set apart 0.0
  foreach corner $::corners {
    set mean [dict get $means $corner]
    lappend figures [format "%.1f ps at %s," [expr {$mean * 1e12}] $corner]
    set apart [expr {max($apart, abs([dict get $rising $corner] - $mean) * 1e12)}]
  }
  lset figures end [string trimright [lindex $figures end] ,]
  lset figures end-1 "[string trimright [lindex $figures end-1] ,] and"
  set comment [wrapped "Budgets on $clock count from the register clock pin nearest the mean $clock\
    arrival at every corner of this layout ([join $figures]), within [format %.2f $apart] ps."]
  return [list [join $words] $comment]
}

proc crossing_comment {} {
  set lines [list "# crossing structures in $::mode, from the sign-off crossing list"]
  foreach entry $::crossings {
    lassign $entry scheme from to reason
    set words "$scheme from [join $from {, }]"
    if {[llength $to]} {
      append words " to [join $to {, }]"
    }
    lappend lines {*}[wrapped "$words: $reason" "  "]
  }
  return $lines
}

proc statement {file line command comments} {
  regexp {^\S+} $command word
  set where "[file tail $file]:$line"
  if {$word in $::exceptions} {
    set trailing [expr {[regexp {;\s*#(.*)$} $command -> remark] ? [list $remark] : {}}]
    if {![sentence $comments] && ![sentence $trailing]} {
      fail "$where: $word has no written reason (a comment sentence right above it or at the end of its line)"
    }
  }

  if {$word eq "source"} {
    if {![regexp {^source\s+(.+)$} $command -> argument]} {
      fail "$where: cannot read '$command'"
    }
    set path [uplevel #0 [list subst $argument]]
    lappend ::held {*}$comments
    if {[file normalize $path] eq [file normalize $::helper]} {
      uplevel #0 [list source $path]
    } else {
      flatten $path 1
    }
    return
  }

  if {$word eq "set"} {
    if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> variable expression]} {
      fail "$where: cannot read '$command'"
    }
    if {[catch { uplevel #0 $command } message]} {
      fail "$where: $message"
    }
    set value [set ::$variable]
    lappend ::held {*}$comments
    if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $expression -> clock]} {
      lassign [arrival_text $clock $value] ::text($variable) comment
      lappend ::held {*}$comment
    } elseif {[plain_call $expression]} {
      set ::text($variable) $expression
    } else {
      set ::text($variable) [objects_text $value]
    }
    return
  }

  if {$word eq "set_max_delay" && !$::crossings_written && [llength $::crossings]} {
    release 0
    foreach comment [crossing_comment] {
      emit $comment
    }
    emit ""
    set ::crossings_written 1
  }
  set written [render $command]
  if {[catch { uplevel #0 $command } message]} {
    fail "$where: $message"
  }
  release 1
  foreach comment $comments {
    emit $comment
  }
  emit $written
}

proc flatten {file included} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set stream [open $file]
  set lines [split [string trimright [read $stream]] \n]
  close $stream
  set previous [info script]
  info script $file
  set comments {}
  set command ""
  set number 0
  foreach line $lines {
    incr number
    set trimmed [string trim $line]
    if {$command eq ""} {
      if {$trimmed eq ""} {
        if {!($included && $number == [llength $comments] + 1)} {
          release 0
          foreach comment $comments {
            emit $comment
          }
        }
        set comments {}
        emit ""
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend comments $trimmed
        continue
      }
      # A file's title block: the main file's leads the view, an included file's is left out.
      if {[llength $comments] == $number - 1 && [lindex [regexp -inline {^\S+} $trimmed] 0] ni $::exceptions} {
        if {!$included} {
          foreach comment $comments {
            emit $comment
          }
          emit ""
        }
        set comments {}
      }
      set start $number
    }
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    statement $file $start [string trim $command] $comments
    set comments {}
    set command ""
  }
  if {$command ne ""} {
    fail "[file tail $file]:$start: unfinished command"
  }
  release 0
  foreach comment $comments {
    emit $comment
  }
  info script $previous
}

foreach file $sdc_files {
  flatten $file 0
}
if {$::arrivals > 0 && $::references == 0} {
  fail "no clock reaches a register; is the layout's clock tree missing?"
}

# analysis settings that sign-off makes outside the SDC
emit ""
emit "# analysis"
emit "# Sign-off times the routed clock tree with on-chip variation, so every clock is propagated."
emit "set_operating_conditions -analysis_type on_chip_variation"
emit "set_propagated_clock \[all_clocks\]"

# Collapse blank runs.
set lines {}
foreach line $::body {
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $line
}
set stream [open $body_file w]
puts $stream [string trimright [join $lines \n]]
close $stream
puts "flatten_sdc: $mode written"
