# Scan clock balance: scan_clk reaches every domain's registers at one mean arrival
#
# Sourced by cts_post.tcl once the tree is built and the SDC has been read against it.
#
# In shift and capture scan_clk enters each controller through its scan gate, and
# the controllers' trees differ: in run r06 at SS the proc registers took scan_clk
# about 50 ps before the fe registers (0.29 against 0.34 ns at the worst lane port
# register). The port budgets of the test modes count from the mean arrival over all
# registers, so the fe lane port registers stood late against it, and lane_tie[3]
# missed shift-mode hold by 11.5 ps. Delay on the lane input would break its setup
# at SS in func mode, so the domains that receive scan_clk early get it later:
# buffers go ahead of their scan gate's clock pin until each domain's mean arrival
# at the slow corner is within half a buffer's delay of the latest domain's.
#
# Each register is counted in the domain of the functional clock that also reaches
# it. The functional clocks' trees are not touched: the buffers stand on the
# scan_clk branch to one scan gate, which only the test modes use.

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
if { $balance_master eq "NULL" } {
  error "scan_clock_balance: no BUFx4_ASAP7_75t_L"
}
set balance_corner slow
set balance_domains {
  fe_clk   u_fe_clock
  proc_clk u_proc_clock
  host_clk u_host_clock
}
set balance_limit 12

# {domain clock -> mean scan_clk arrival at the slow corner, in seconds}
proc scan_clock_means { domains corner } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all scan_clk] } {
    error "scan_clock_balance: scan_clk reaches no register"
  }
  set sums {}
  set counts {}
  dict for {pin corners} [dict get $all scan_clk] {
    if { ![dict exists $corners $corner] } {
      error "scan_clock_balance: no $corner latency at [sta::get_full_name $pin]"
    }
    set domain ""
    foreach {clock controller} $domains {
      if { [dict exists $all $clock $pin] } {
        set domain $clock
      }
    }
    if { $domain eq "" } {
      continue
    }
    dict incr counts $domain
    dict set sums $domain [expr { ([dict exists $sums $domain] ? [dict get $sums $domain] : 0.0) \
      + [dict get $corners $corner] }]
  }
  set means {}
  foreach {clock controller} $domains {
    if { ![dict exists $counts $clock] } {
      error "scan_clock_balance: scan_clk reaches no register of $clock"
    }
    dict set means $clock [expr { [dict get $sums $clock] / [dict get $counts $clock] }]
  }
  return $means
}

# The scan_clk arrival at one pin at the slow corner, in seconds. Measuring every
# register takes over a minute at this size, so each buffer's delay is read at the
# scan gate's clock pin, which moves the whole domain by as much.
proc scan_clock_at_pin { name corner } {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    error "scan_clock_balance: no single pin $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found scan_clk $corner] } {
    error "scan_clock_balance: scan_clk does not reach $name at the $corner corner"
  }
  return [dict get $found scan_clk $corner]
}

proc scan_clock_report { label means } {
  set words {}
  dict for {clock mean} $means {
    lappend words [format "%s %.1f ps" $clock [expr { $mean * 1e12 }]]
  }
  puts "scan_clock_balance: $label: [join $words {, }]"
}

set means [scan_clock_means $balance_domains $balance_corner]
scan_clock_report "before" $means
set latest [tcl::mathfunc::max {*}[dict values $means]]
set inserted 0
foreach {clock controller} $balance_domains {
  set clock_pin [$block findITerm "$controller.u_scan_gate.u_icg/CLK"]
  if { $clock_pin eq "NULL" } {
    error "scan_clock_balance: no pin $controller.u_scan_gate.u_icg/CLK"
  }
  set gate [$clock_pin getInst]
  set location [$gate getLocation]
  set x [expr { double([lindex $location 0]) / [$block getDbUnitsPerMicron] }]
  set y [expr { double([lindex $location 1]) / [$block getDbUnitsPerMicron] }]
  set step 0.0
  set count 0
  while { 1 } {
    set gap [expr { $latest - [dict get $means $clock] }]
    if { $gap <= 0.0 || ($step > 0.0 && $gap < $step / 2) || ($step == 0.0 && $gap < 5e-12) } {
      break
    }
    if { $count >= $balance_limit } {
      error [format "scan_clock_balance: %s still %.1f ps early after %d buffers" $clock [expr { $gap * 1e12 }] $count]
    }
    set before [scan_clock_at_pin "$controller.u_scan_gate.u_icg/CLK" $balance_corner]
    insert_buffer -buffer_cell [$balance_master getName] -load_pins [list "$controller.u_scan_gate.u_icg/CLK"] \
      -location [list $x $y] -buffer_name "scan_clock_balance_${controller}_$count" \
      -net_name "scan_clock_balance_${controller}_$count"
    incr count
    incr inserted
    estimate_parasitics -placement
    set step [expr { [scan_clock_at_pin "$controller.u_scan_gate.u_icg/CLK" $balance_corner] - $before }]
    dict set means $clock [expr { [dict get $means $clock] + $step }]
    if { $step <= 0.0 } {
      error "scan_clock_balance: a buffer ahead of $controller's scan gate did not delay its registers"
    }
  }
  if { $count > 0 } {
    puts [format "scan_clock_balance: %d buffers ahead of %s.u_scan_gate, %.1f ps each" $count $controller [expr { $step * 1e12 }]]
  }
}
if { $inserted > 0 } {
  set means [scan_clock_means $balance_domains $balance_corner]
}
scan_clock_report "after" $means
set ::scan_clock_balance_buffers $inserted
