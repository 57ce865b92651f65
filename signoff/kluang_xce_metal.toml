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

# The layers below are held. M1, V1, M2, V2, M3, V3 and M4 are left out: the four changed
# nets are routed again on M2 and M3 with V1 landings on M1, and the old route of the
# taken spare's tie net had an M4 jog. Each layer left out is a mask made again.
[frozen]
start = "build/$work/results/asap7/kluang_xce/spare/6_final.odb"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
