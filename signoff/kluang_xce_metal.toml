include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]

# Release 1.3: the release 1.2 layout (signoff/kluang_xce_spare.toml) with DR-24 made in
# metal alone by flow/metal_eco.tcl. The logic is that of the sources with both patches
# of eco/ applied, and every cell stands where 1.2 has it.
design = "build/$work/metal_design.json"

[vars]
work = "kluang_xce"

[files]
synth = "build/$work/results/asap7/kluang_xce/metal/1_2_yosys.v"
odb = "build/$work/results/asap7/kluang_xce/metal/6_final.odb"
gds = "build/$work/results/asap7/kluang_xce/metal/6_final.gds"

# The layers below are held. M1, V1, M2, V2 and M3 are left out: the two nets that gained
# a pin are routed again on M2 and M3 with V1 landings on M1, and the two that only lost
# one keep their wires less the branch to it (flow/metal_eco.tcl). Each layer left out is
# a mask made again.
[frozen]
start = "build/$work/results/asap7/kluang_xce/spare/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# the edits: the spare gates and rewired pins that scripts/eco/spare_map.py finds
# between the 1.2 layout's netlist and the patched sources' netlist
[[rebuilt]]
committed = "eco/dr24_layout_revision.edits.txt"
built = "build/$work/results/asap7/kluang_xce/metal/metal_edits.txt"

# hand-off views: the committed copies in views/ equal the ones make views builds from
# the final layout (those of releases 1.2, 1.1 and 1.0.1 stand at their release commits)
[[rebuilt]]
committed = "views/kluang_xce.lef"
built = "build/$work/views/metal/kluang_xce.lef"

[[rebuilt]]
committed = "views/kluang_xce_func_*.lib"
built = "build/$work/views/metal/kluang_xce_func_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_shift_*.lib"
built = "build/$work/views/metal/kluang_xce_shift_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_capture_*.lib"
built = "build/$work/views/metal/kluang_xce_capture_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_lane_pins.csv"
built = "build/$work/views/metal/kluang_xce_lane_pins.csv"

[[rebuilt]]
committed = "views/kluang_xce_*.sdc"
built = "build/$work/views/metal/kluang_xce_*.sdc"
