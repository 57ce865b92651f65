# Worst and per-endpoint slack of one hand-off SDC at one corner, timed as sign-off times it
# openroad -exit view_slack.tcl, driven by check_views.py through HANDOFF_* variables
proc fail {message} {
  puts "view_slack: $message"
  exit 1
}

foreach name {HANDOFF_LIBERTY HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set stream [open $::env(HANDOFF_LIBERTY)]
set libraries [split [string trim [read $stream]] \n]
close $stream

# design
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# constraints
read_sdc $::env(HANDOFF_SDC)
if {[info commands ::at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  fail "the SDC loaded the sign-off helper"
}

# sign-off's own settings
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics
read_spef $::env(HANDOFF_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}

# slack, in ns as sign-off writes it
set stream [open $::env(HANDOFF_RESULT).new w]
puts $stream "unannotated\t$unannotated"
foreach side {max min} {
  puts $stream [format "worst\t%s\t%.6f" $side [expr {[sta::worst_slack_cmd $side] * 1e9}]]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $stream [format "slack\t%s\t%s\t%.6f\t%s" $side [$end check_role] [expr {[$end slack] * 1e9}] \
      [get_full_name [$end pin]]]
  }
}
puts $stream "end"
close $stream
file rename -force $::env(HANDOFF_RESULT).new $::env(HANDOFF_RESULT)
