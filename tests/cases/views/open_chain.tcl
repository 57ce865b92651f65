# The scan input of the last flop of chain 2 taken off its net
set block [ord::get_db_block]
set net [[$block findBTerm {scan_out[2]}] getNet]
while { 1 } {
  set source ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set source $iterm
    }
  }
  set inst [$source getInst]
  if { [string match SDF* [[$inst getMaster] getName]] } {
    break
  }
  set net [[$inst findITerm A] getNet]
}
[$inst findITerm SI] disconnect
