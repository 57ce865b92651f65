# Clock tree, before: take the SRAM clock pins off the clock nets
# The tree builder would put the SRAMs on a macro tree of their own and clock them
# well before the flops, so we build the register tree alone and hang each SRAM on a
# leaf of its own bank afterwards (flow/cts_post.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_128x64" } {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      error "SRAM [$inst getName] has no net on $pin"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# clock wires on the upper layers
set_wire_rc -clock -layer M5
