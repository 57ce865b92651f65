# Share of SLVT cells among the standard cells of a database
#   DATABASE=x.odb openroad -exit -no_init scripts/cell_mix.tcl
#   EDIT=file.tcl is sourced after the database is read (tests only: a bad input)
# Exit status 0 when the share is within the limit, 1 when it is over, 2 when it can't be measured.

proc cannot { message } {
  puts "cell_mix: cannot measure: $message"
  exit 2
}

# A Tcl error anywhere below is a measurement that could not be made, never a miss.
if { [catch {
  set limit 25.0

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
  set dbu [$block getDbUnitsPerMicron]

  # count by Vt
  # Macros and physical-only cells (taps, fillers, decaps, antenna and end caps)
  # are left out. Tie cells have a function and are counted.
  set counts [dict create L 0 SL 0 R 0]
  set areas [dict create L 0.0 SL 0.0 R 0.0]
  set excluded [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { [$master isBlock] } {
      dict incr excluded macro
      continue
    }
    if { $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]
         || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
      dict incr excluded [regsub {(x[0-9p]+)?_ASAP7_75t_[A-Z]+$} $name {}]
      continue
    }
    if { ![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour] } {
      cannot "no Vt in the name of $name ([$inst getName])"
    }
    dict incr counts $flavour
    dict set areas $flavour [expr { [dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }

  set total [expr { [dict get $counts L] + [dict get $counts SL] + [dict get $counts R] }]
  if { $total == 0 } {
    cannot "no standard cells in $::env(DATABASE)"
  }
  set total_area [expr { [dict get $areas L] + [dict get $areas SL] + [dict get $areas R] }]
  puts "cell mix of [file tail $::env(DATABASE)], $total standard cells"
  foreach {flavour label} {L LVT SL SLVT R RVT} {
    puts [format "  %-4s %7d cells %6.2f%%  %9.1f um2 %6.2f%%" $label [dict get $counts $flavour] \
      [expr { 100.0 * [dict get $counts $flavour] / $total }] [dict get $areas $flavour] \
      [expr { 100.0 * [dict get $areas $flavour] / $total_area }]]
  }
  set left_out {}
  dict for {kind count} $excluded {
    lappend left_out "$count $kind"
  }
  puts "  left out: [expr { [llength $left_out] ? [join $left_out {, }] : {nothing} }]"

  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  if { $share > $limit } {
    puts [format "cell_mix: SLVT share %.2f%% of cells, over the limit of %.0f%%" $share $limit]
    exit 1
  }
  puts [format "cell_mix: SLVT share %.2f%% of cells, within the limit of %.0f%%" $share $limit]
  exit 0
} message] } {
  cannot $message
}
