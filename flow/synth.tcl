# Flat synthesis, mapped for the slow corner
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis
set synth_args [list -top $::env(DESIGN_NAME) -flatten -booth \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v {*}[env_var_or_empty SYNTH_ARGS]]
synth {*}$synth_args -run :fine
synth {*}$synth_args -run fine:
chformal -remove
delete t:\$print

# Registers take the names of the wires they drive. Tcl's own rename hides
# Yosys's, hence the prefix.
yosys rename -wire
opt -purge

# clock gates
# No clock gate is inferred: each register keeps its enable mux. In the first tree
# (run r04) the 31 inferred gates sat one level below the tree's leaves, with a tree
# of their own under each, and the tree builder delayed every other register to
# match: insertion delay at SS reached 521 ps (fe) and 575 ps (proc) against 350.
# The only clock gates are the controllers' own, behind the clock_gate wrapper.

# flops and latches
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach file $::env(LIB_FILES) {
  lappend liberty -liberty $file
}
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

# logic
# Logic is mapped to the first Vt only. The other flavors are left to timing
# repair, which then uses them on critical paths alone.
foreach vt $::env(OTHER_VT) {
  set tag [string map {VT {}} $vt]
  lappend dont_use -dont_use *_ASAP7_75t_$tag
}
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$liberty {*}$dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
