# First global placement with the lane port registers moved below their pins before the scan stitch
source [file join [file dirname [info script]] clock_roots.tcl]

# rough placement, as in scan_stitch.tcl, which then skips its own
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# The chains are ordered by location, so the port registers must stand where they will
# end. Their regions go again at once: the timing-driven placement that follows reads
# regions as its own placement areas and diverges on these small ones (GPL-0304).
source [file join [file dirname [info script]] lane_port_regions.tcl]
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if { [string match lane_ports_* [$region getName]] } {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

source [file join [file dirname [info script]] scan_stitch.tcl]
