# Verilog netlist of a database, physical-only cells left out:
#   DATABASE=x.odb NETLIST=x.v openroad -exit -no_init scripts/write_netlist.tcl
read_db $::env(DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
