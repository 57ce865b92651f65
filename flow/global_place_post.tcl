# After the first global placement: clock controllers' gates beside their clock pins,
# then the scan chains stitched by location
source [file join [file dirname [info script]] clock_roots.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
