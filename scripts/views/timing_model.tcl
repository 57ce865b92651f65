# Liberty timing model of the routed block in one mode at one corner
set database $::env(DATABASE)
set spef $::env(SPEF)
set corner [string toupper $::env(CORNER)]
set mode $::env(MODE)
set liberty $::env(LIBERTY)
set scratch $::env(SCRATCH)
set root [file normalize [file join [file dirname [info script]] .. ..]]

proc fail { message } {
  puts "timing_model: $message"
  exit 1
}

foreach file [list $database $spef] {
  if { ![file exists $file] } {
    fail "no file $file"
  }
}
if { [lsearch -exact {SS TT FF} $corner] < 0 } {
  fail "corner $corner is not SS, TT or FF"
}
if { [lsearch -exact {func shift capture} $mode] < 0 } {
  fail "mode $mode is not func, shift or capture"
}

# libraries of this corner only
# With several corners loaded the model of the fast corner carries the slow
# clock-to-output delays, so every corner has a session of its own.
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set files [lsearch -all -inline -not [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib.gz] *_250407.*]
    if { [llength $files] != 1 } {
      fail "no single $group $flavour $corner Liberty in $libs"
    }
    read_liberty [lindex $files 0]
  }
  set files [glob -nocomplain $libs/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_*.lib]
  if { [llength $files] != 1 } {
    fail "no single SEQ $flavour $corner Liberty in $libs"
  }
  read_liberty [lindex $files 0]
}
read_liberty $libs/fakeregfile_128x64.lib

read_db $database

# constraints
# write_timing_model reads none of the SDC's derates, so they are recorded here
# and put into the delays below. It also counts an input's driving cell into the
# arcs of that input, and a clock port's into every arc of its clock, so the
# driving cells are only recorded, to be set for the delays alone. The output
# load is recorded for the output arcs.
set sdc $root/constraints/$mode.sdc
if { ![file exists $sdc] } {
  fail "no SDC $sdc"
}
set derates {}
rename ::set_timing_derate ::sdc_timing_derate
proc ::set_timing_derate { args } {
  lappend ::derates $args
  ::sdc_timing_derate {*}$args
}
set drives {}
rename ::set_driving_cell ::sdc_driving_cell
proc ::set_driving_cell { args } {
  lappend ::drives $args
}
set loads {}
rename ::set_load ::sdc_load
proc ::set_load { args } {
  lappend ::loads [lindex $args end-1]
  ::sdc_load {*}$args
}
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

if { [llength $drives] == 0 } {
  fail "$mode.sdc sets no driving cell"
}
if { [llength $loads] != 1 || ![string is double -strict [lindex $loads 0]] } {
  fail "$mode.sdc sets other than one output load: $loads"
}
set output_load [lindex $loads 0]
set driver [lindex [lindex $drives 0] [expr { [lsearch [lindex $drives 0] -lib_cell] + 1 }]]

# derate factors by kind, side and lib cell (* for all)
set factors {}
foreach call $derates {
  set kinds {}
  set side ""
  set value ""
  set cells {*}
  foreach word $call {
    if { $word in {-cell_delay -net_delay -cell_check} } {
      lappend kinds [string range $word 1 end]
    } elseif { $word in {-early -late} } {
      set side [string range $word 1 end]
    } elseif { $value eq "" && [string is double -strict $word] } {
      set value $word
    } elseif { [llength $word] > 0 && [llength [lsearch -all -not -glob $word *LibertyCell*]] == 0 } {
      set cells [lmap cell $word { $cell name }]
    } else {
      fail "set_timing_derate $call: only early and late derates of cells, nets and lib cells go into the model"
    }
  }
  if { $side eq "" || $value eq "" || [llength $kinds] == 0 } {
    fail "set_timing_derate $call: cannot read it"
  }
  foreach kind $kinds {
    foreach cell $cells {
      dict set factors $kind,$side,$cell $value
    }
  }
}

puts "timing_model: derates $factors"

proc factor { kind side cell } {
  foreach key [list $kind,$side,$cell $kind,$side,*] {
    if { [dict exists $::factors $key] } {
      return [dict get $::factors $key]
    }
  }
  return 1.0
}

# delays
# Three sets of delays are written and merged. write_sdf folds an input's drive
# into the net arcs from that input, while the top adds its own driver's delay
# into the pin's capacitance as a lumped load. Those net arcs therefore carry the
# SDC's drive into the extracted wire less its late drive into the lumped wire
# (the pin has a single capacitance), so that the top with the SDC's driver meets
# the flat timing. All other arcs are taken with the drive, which sets the slews.
# The drivers of the outputs are taken without the SDC's load, and the wire from
# each driver to its pin with that load (see the output arcs below). The
# parasitics are read again after set_load, because the timer keeps each net's
# reduced model and a later set_load would not reach it.
set loaded [file join $scratch loaded.sdf]
set driven [file join $scratch driven.sdf]
set lumped [file join $scratch lumped.sdf]
set derated [file join $scratch derated.sdf]
file mkdir $scratch
read_spef $spef
write_sdf -digits 6 -no_timestamp -no_version $loaded
::sdc_load 0 [all_outputs]
read_spef $spef
foreach drive $drives {
  ::sdc_driving_cell {*}$drive
}
write_sdf -digits 6 -no_timestamp -no_version $driven
set_delay_calculator lumped_cap
write_sdf -digits 6 -no_timestamp -no_version $lumped
set_delay_calculator dmp_ceff_elmore

# net arcs of the ports
set inputs {}
foreach port [all_inputs] {
  dict set inputs [get_full_name $port] 1
}
set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] 1
}
proc port_arc { from to } {
  expr { [dict exists $::inputs $from] || [dict exists $::outputs $to] }
}
proc sdf_arcs { file ports end } {
  set arcs {}
  set handle [open $file]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $line -> from to] && [dict exists $ports [set $end]] } {
      dict set arcs "$from $to" $line
    }
  }
  close $handle
  return $arcs
}
set net_arcs [sdf_arcs $loaded $outputs to]
set lumped_arcs [sdf_arcs $lumped $inputs from]
set triple {\((-?[0-9.]+)::(-?[0-9.]+)\)}
dict for {key line} [sdf_arcs $driven $inputs from] {
  if { ![dict exists $lumped_arcs $key] } {
    fail "no lumped net arc $key"
  }
  set ours [regexp -all -inline $triple $line]
  set theirs [regexp -all -inline $triple [dict get $lumped_arcs $key]]
  if { [llength $ours] != 6 || [llength $theirs] != 6 } {
    fail "cannot read the net arc $key"
  }
  set values {}
  foreach {- early late} $ours {- - lumped_late} $theirs {
    lappend values [format "(%.6f::%.6f)" [expr { $early - $lumped_late }] [expr { $late - $lumped_late }]]
  }
  dict set net_arcs $key "[lindex [regexp -inline {^\s*\(INTERCONNECT \S+ \S+} $line] 0] [join $values])"
}

# The SDF's (min::max) pairs take the early and the late derate. Timing checks
# are kept only for cells with a check derate (the SRAM, whose checks do not
# depend on slew), and the timer computes all others from the slews.
proc scaled { line early late } {
  set result ""
  set start 0
  foreach {whole low typical high} [regexp -all -inline -indices {\((-?[0-9.]+):(-?[0-9.]*):(-?[0-9.]+)\)} $line] {
    append result [string range $line $start [expr { [lindex $whole 0] - 1 }]]
    set typical [string range $line {*}$typical]
    append result [format "(%.6f:%s:%.6f)" [expr { [string range $line {*}$low] * $early }] $typical \
      [expr { [string range $line {*}$high] * $late }]]
    set start [expr { [lindex $whole 1] + 1 }]
  }
  return "$result[string range $line $start end]"
}

# derate_sdf INPUT OUTPUT ?INSTANCES?: writes INPUT with its delays derated and
# the net arcs of the ports replaced, or only the cells of INSTANCES.
proc derate_sdf { input output {instances {}} } {
  set source [open $input]
  set target [open $output w]
  set cell ""
  set kind ""
  set skipped ""
  set block ""
  set instance ""
  set replaced 0
  while { [gets $source line] >= 0 } {
    if { $skipped ne "" } {
      if { [string trimright $line] eq "$skipped)" } {
        set skipped ""
      }
      continue
    }
    if { [regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> cell] } {
      set kind ""
    } elseif { [regexp {^\s*\(INSTANCE ?([^)]*)\)} $line -> instance] } {
    } elseif { [regexp {^\s*\(DELAY} $line] } {
      set kind cell_delay
    } elseif { [regexp {^(\s*)\(TIMINGCHECK} $line -> indent] } {
      set kind cell_check
      if { [factor cell_check early $cell] == 1.0 && [factor cell_check late $cell] == 1.0 } {
        set skipped $indent
        continue
      }
    }
    if { [regexp {^\s*\(INTERCONNECT (\S+) (\S+) } $line -> from to] } {
      if { [port_arc $from $to] } {
        if { ![dict exists $::net_arcs "$from $to"] } {
          fail "no net arc from $from to $to in the merged delays"
        }
        set line [dict get $::net_arcs "$from $to"]
        incr replaced
      }
      set line [scaled $line [factor net_delay early *] [factor net_delay late *]]
    } elseif { $kind ne "" } {
      set line [scaled $line [factor $kind early $cell] [factor $kind late $cell]]
    }
    if { [llength $instances] == 0 } {
      puts $target $line
    } elseif { $line eq " (CELL" } {
      set block $line
    } elseif { $block ne "" } {
      append block \n $line
      if { $line eq " )" } {
        if { [dict exists $instances $instance] } {
          puts $target $block
        }
        set block ""
      }
    } else {
      puts $target $line
    }
  }
  close $source
  close $target
  return $replaced
}

set replaced [derate_sdf $driven $derated]
if { $replaced != [dict size $net_arcs] } {
  fail "$replaced of [dict size $net_arcs] net arcs of the ports were found in the driven delays"
}

# the output drivers at the SDC's load, for the output arcs below
set drivers {}
foreach key [dict keys $net_arcs] {
  lassign $key from to
  if { [dict exists $outputs $to] } {
    dict set drivers [string range $from 0 [expr { [string last / $from] - 1 }]] 1
  }
}
set targets [file join $scratch targets.sdf]
derate_sdf $loaded $targets $drivers

# Every cell and net arc must carry its derated delay. write_sdf also writes the
# unconditional arc of cells whose library has only conditional ones, which
# read_sdf reports and skips, so the annotation is judged by its own report.
suppress_message STA 191
read_sdf $derated
sta::redirect_string_begin
report_annotated_delay -cell -net -report_unannotated -max_lines 1000000
set annotation [sta::redirect_string_end]
if { ![regexp {\-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*\n} $annotation -> total annotated missing] || $total == 0 } {
  fail "cannot read report_annotated_delay"
}
if { $missing > 0 } {
  set listed [split [string range $annotation [string first "Unannotated Arcs" $annotation] end] "\n"]
  set arcs [lsearch -all -inline -regexp [lrange $listed 1 end] {\S}]
  set others [lsearch -all -inline -not -glob $arcs "*non-sequential*"]
  if { [llength $arcs] != $missing } {
    fail "report_annotated_delay lists [llength $arcs] of $missing arcs without a delay"
  }
  # The set-reset overlap checks of the flops are not delays and have no SDF entry.
  if { [llength $others] > 0 } {
    fail "[llength $others] arcs carry no derated delay, first [string trim [lindex $others 0]]"
  }
}

# model
# The derates are in the delays now, so the SDC's own are dropped.
unset_timing_derate
set library kluang_xce_${mode}_[string tolower $corner]
write_timing_model -library_name $library -cell_name kluang_xce $liberty.raw

# output arcs at the SDC's load
# write_timing_model takes an output's driver as driving a lumped load, the pin's
# own capacitance (its wire) and the load at the top. The extraction shields part
# of a long wire behind its resistance, so that a driver with a long wire to its
# pin came out up to 12 ps slow. Each output table is therefore moved to give,
# at the pin's capacitance and the SDC's load, the late arrival with the drivers
# at that load.
read_sdf $targets
foreach file [list $loaded $driven $lumped $derated $targets] {
  file delete $file
}
set_cmd_units -time ps
set arrivals {}
set ratio ""
foreach port [all_outputs] {
  set pin [sta::get_port_pin_error pin $port]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if { [string is double -strict $late] } {
      dict set arrivals [get_full_name $port] $edge $late
    }
    if { [string is double -strict $late] && [string is double -strict $early] && $late > 0 } {
      if { $ratio eq "" || $early / $late < $ratio } {
        set ratio [expr { $early / $late }]
      }
    }
  }
}
if { $ratio eq "" } {
  fail "no output has an arrival"
}

# early derate for hold at the top
# The model gives every output one clock-to-output, the late one, so hold on the
# outputs needs an early derate of the instance at the top: the smallest ratio of
# early to late arrival over the outputs.
set ratio [expr { floor($ratio * 1000) / 1000 }]

proc table_at { index values x } {
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $x > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr { $i + 1 }]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr { $i + 1 }]]
  expr { $y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0) }
}

set handle [open $liberty.raw]
set text [read $handle]
close $handle
set moved {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set start [string first "    pin(\"$name\") \{\n" $text]
  set end [string first "\n    \}\n" $text $start]
  if { $start < 0 || $end < 0 } {
    fail "no pin $name in the model"
  }
  set block [string range $text $start $end]
  if { ![regexp {capacitance : ([-0-9.]+);} $block -> capacitance] } {
    fail "pin $name has no capacitance in the model"
  }
  foreach edge {rise fall} {
    set pattern [format {cell_%s\(\w+\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("([^"]+)"\)} $edge]
    if { ![regexp $pattern $block table index values] } {
      continue
    }
    if { ![dict exists $arrivals $name $edge] } {
      fail "$name has a $edge arc in the model but no arrival"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split $values ,]
    set shift [expr { [dict get $arrivals $name $edge] - [table_at $index $values [expr { $capacitance + $output_load }]] }]
    lappend moved $shift
    set shifted [join [lmap value $values { format %.5f [expr { $value + $shift }] }] ,]
    set block [string map [list $table [string map [list "values(\"[join $values ,]\")" "values(\"$shifted\")"] $table]] $block]
  }
  set text [string replace $text $start $end $block]
}
if { [llength $moved] == 0 } {
  fail "no output arc in the model"
}
set moved [lsort -real $moved]
puts [format "timing_model: %d output tables moved by %.2f to %.2f ps" [llength $moved] [lindex $moved 0] [lindex $moved end]]

# header
set handle [open $liberty w]
puts $handle "/* $library: kluang_xce timing model in $mode mode at $corner, generated by scripts/views/timing_model.tcl"
puts $handle "   from the final database and its extracted parasitics, with the ASAP7 $corner NLDM libraries (LVT, SLVT, RVT)"
puts $handle "   alone in the session."
puts $handle "   The arcs carry the constraints' early and late derates, so the instance takes no further derate at the top,"
puts $handle [format "   except an early cell delay derate of %.3f for hold, because every output arc carries the late" $ratio]
puts $handle "   clock-to-output only."
puts $handle "   The arcs count from the pins, so the drivers at the top add their own delay. The input arcs are matched to"
puts $handle "   the SDC's $driver at every input, and each output table to the SDC's $output_load fF at its pin."
puts $handle "   The SRAM (fakeregfile_128x64) has only a typical-corner model, which the constraints derate by 10% at"
puts $handle "   every corner, so figures that rest on it are estimates."
puts $handle "   The platform ships one extraction rule set (rcx_patterns.rules), so the same extraction stands for SS, TT"
puts $handle "   and FF, and only the cells' delays differ between the corners. */"
puts -nonewline $handle $text
close $handle
file delete $liberty.raw
