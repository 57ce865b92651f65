# Scan swap: plain flops become SDFH of the same drive, and gates of scan flops open in shift
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_en drives nothing"
}

# clock source of a register
# The walk goes back from a clock pin through buffers, inverters and clock
# gates. A register behind a clock controller's output, the OR of its two
# gates, shifts on scan_clk. One that reaches a clock port first runs on the
# free-running clock (the controllers' own counters and synchronizers) and
# stays out of the chains.
proc clock_source { iterm } {
  while { 1 } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return "open"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return "port [$bterm getName]"
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "NULL" } {
      return "open"
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - INV* { set iterm [$inst findITerm A] }
      OR2* { return "switch [$inst getName]" }
      default { return "logic [$inst getName]" }
    }
  }
}

proc driver_master { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

# shared tie for scan inputs
# SI stays at 0 until the chains are stitched after global placement.
set tie_cell [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_tie_net [odb::dbNet_create $block scan_in_tie]
set scan_tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_in_tie]
[$scan_tie findITerm $tie_pin] connect $scan_tie_net

# flop swap
# DFFHQN and SDFH share D, CLK and QN (SDFH gives QN = !D while SE is low), so
# the swap keeps the logic. Flops with an asynchronous set or reset have no
# scan twin and keep their cell.
set swapped 0
set free_running {}
foreach inst [$block getInsts] {
  if { ![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> drive library] } {
    continue
  }
  set name [$inst getName]
  set source [clock_source [$inst findITerm CLK]]
  if { [lindex $source 0] != "switch" } {
    lappend free_running "$name ($source)"
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$library] $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced by SDFH, [llength $free_running] left on free-running clocks"
foreach entry $free_running {
  puts "  not swapped: $entry"
}

# clock gate test enables
# A gate whose registers are all scan flops must pass every shift edge, so its
# SE moves from the tie to scan_en. Gates in front of other registers or of a
# clock controller's OR keep SE low.
set opened 0
set closed 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set tie_net [$enable_pin getNet]
  if { $tie_net == "NULL" || ![string match TIELO* [driver_master $tie_net]] } {
    continue
  }
  set scan_only 1
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$sink isOutputSignal] } {
      continue
    }
    if { ![string match SDFH* [[[$sink getInst] getMaster] getName]] } {
      set scan_only 0
    }
  }
  if { !$scan_only } {
    incr closed
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  if { [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr opened
}
puts "Scan swap: $opened clock gates enabled by scan_en, $closed kept with SE low"
