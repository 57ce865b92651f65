# Scan chain order of the final database, traced back from each scan_out
set database $::env(DATABASE)
set report_file $::env(REPORT)

proc fail { message } {
  puts "scan_chains: $message"
  exit 1
}

if { ![file exists $database] } {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]

# EDIT=file.tcl is sourced here, for the tests' bad inputs only.
if { [info exists ::env(EDIT)] } {
  source $::env(EDIT)
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc master_of { iterm } {
  [[$iterm getInst] getMaster] getName
}

# Clock ports that reach a clock pin back through buffers, inverters, clock
# gates and the controllers' OR, and the OR that closes the tree.
proc clock_sources { iterm } {
  set ports {}
  set tree ""
  set pending [list $iterm]
  while { $pending != {} } {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set source [driver $net]
    if { $source == "" } {
      continue
    }
    set inst [$source getInst]
    switch -glob [master_of $source] {
      ICG* { lappend pending [$inst findITerm CLK] }
      BUF* - INV* - CKINV* { lappend pending [$inst findITerm A] }
      OR2* {
        if { $tree == "" } {
          set tree [[$source getNet] getName]
        }
        lappend pending [$inst findITerm A] [$inst findITerm B]
      }
    }
  }
  list [lsort -unique $ports] $tree
}

# functional clock of a tree, named by the port that is not scan_clk
proc domain { iterm } {
  lassign [clock_sources $iterm] ports tree
  set functional [lsearch -all -inline -not -exact $ports scan_clk]
  if { [llength $functional] != 1 || $tree == "" } {
    return [list "" $tree]
  }
  list [lindex $functional 0] $tree
}

proc trace_chain { chain } {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "chain $chain has no scan_in or scan_out port"
  }
  set start [$scan_in getNet]
  set net [$scan_out getNet]
  set stages {}
  set inversions 0
  set seen {}
  while { $net != $start } {
    if { $net == "NULL" } {
      error "chain $chain is open"
    }
    if { [dict exists $seen [$net getName]] } {
      error "chain $chain loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set source [driver $net]
    if { $source == "" } {
      error "chain $chain: net [$net getName] has no driver"
    }
    set inst [$source getInst]
    set pin [[$source getMTerm] getName]
    switch -glob "[master_of $source]/$pin" {
      SDF*/QN {
        lappend stages [list flop [$inst getName] {*}[domain [$inst findITerm CLK]]]
        incr inversions
        set net [[$inst findITerm SI] getNet]
      }
      DLL*/Q {
        lappend stages [list latch [$inst getName] {*}[domain [$inst findITerm CLK]]]
        set net [[$inst findITerm D] getNet]
      }
      BUF*/Y - HB*/Y {
        set net [[$inst findITerm A] getNet]
      }
      INV*/Y {
        set net [[$inst findITerm A] getNet]
        incr inversions
      }
      default {
        error "chain $chain leaves the scan path at [$inst getName] ([master_of $source] pin $pin)"
      }
    }
  }
  list [lreverse $stages] [expr { $inversions % 2 == 1 }]
}

# report
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
if { $chains == 0 } {
  fail "no scan_in port"
}
set summary {}
set orders {}
set total 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  if { [catch { trace_chain $chain } traced] } {
    fail $traced
  }
  lassign $traced stages inverted
  set segments {}
  set lockups {}
  set flops 0
  foreach stage $stages {
    lassign $stage kind name clock tree
    if { $clock == "" } {
      fail "chain $chain: no single functional clock reaches $name"
    }
    if { $kind == "latch" } {
      if { ![string match scan_lockup_* $name] } {
        fail "chain $chain: latch $name on the chain is no lockup latch"
      }
      lappend lockups "$name ($clock)"
      continue
    }
    incr flops
    if { $segments != {} && [lindex $segments end 0] == $clock } {
      lset segments end 1 [expr { [lindex $segments end 1] + 1 }]
    } else {
      lappend segments [list $clock 1 $tree]
    }
  }
  incr total $flops
  lappend summary [list $chain $flops $inverted $segments $lockups]
  lappend orders $stages
}

# Every scan flop must be on a chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
if { $scan_flops != $total } {
  fail "$scan_flops scan flops in the design, $total on the chains"
}

set handle [open $report_file w]
puts $handle "# kluang_xce scan chains, generated by scripts/views/scan_chains.tcl from the final database"
puts $handle ""
puts $handle [format "%-6s %-12s %-12s %7s  %-9s %-34s %s" chain "scan in" "scan out" length inverted \
  "segments (clock: flops)" "lockup latches (clock)"]
foreach entry $summary {
  lassign $entry chain flops inverted segments lockups
  set parts [lmap segment $segments { format "%s: %d" [lindex $segment 0] [lindex $segment 1] }]
  puts $handle [format "%-6d %-12s %-12s %7d  %-9s %-34s %s" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" $flops \
    [expr { $inverted ? "yes" : "no" }] [join $parts ", "] [expr { $lockups == {} ? "none" : [join $lockups ", "] }]]
}
puts $handle ""
puts $handle "$total scan flops on $chains chains"
for { set chain 0 } { $chain < $chains } { incr chain } {
  puts $handle ""
  puts $handle "chain $chain from scan_in\[$chain\] to scan_out\[$chain\]"
  foreach stage [lindex $orders $chain] {
    lassign $stage kind name clock tree
    puts $handle [format "  %-6s %-9s %s" $kind $clock $name]
  }
}
close $handle
puts "scan_chains: $total scan flops on $chains chains"
