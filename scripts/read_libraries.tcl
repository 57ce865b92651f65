# The kit's Liberty at SS and FF for every Vt the flow uses, and the SRAM's view
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set libs $platform/lib/NLDM

# ::library_corners, if set before sourcing, narrows the corners to some of slow and fast.
if { ![info exists ::library_corners] } {
  set ::library_corners {slow fast}
}
define_corners {*}$::library_corners
foreach flavour {LVT SLVT RVT} {
  foreach {corner tag} {slow SS fast FF} {
    if { [lsearch -exact $::library_corners $corner] < 0 } {
      continue
    }
    foreach group {AO INVBUF OA SIMPLE} {
      # the platform's own dated views, as the flow reads them
      set file [lsearch -all -inline -not [glob -nocomplain $libs/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib.gz] *_250407.*]
      if { [llength $file] != 1 } {
        puts "no single $group $flavour $tag Liberty"
        exit 1
      }
      read_liberty -corner $corner [lindex $file 0]
    }
    read_liberty -corner $corner [lindex [glob $libs/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_*.lib] 0]
  }
}
foreach corner $::library_corners {
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
