include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]

# Release 1.2: the release 1.1 layout (signoff/kluang_xce_eco.toml) with spare cells
# for metal-only fixes, placed and tied by flow/spares.tcl. The logic is that of 1.1.
design = "build/$work/eco_design.json"

[vars]
work = "kluang_xce"

[files]
synth = "build/$work/results/asap7/kluang_xce/eco/1_2_yosys.v"
odb = "build/$work/results/asap7/kluang_xce/spare/6_final.odb"
gds = "build/$work/results/asap7/kluang_xce/spare/6_final.gds"

[frozen]
start = "build/$work/results/asap7/kluang_xce/eco/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
except = ["spare_dff_*"]
reason = "Spare flops (flow/spares.tcl): each group's DFFHQNx1 is clocked from the leaf net of the nearest scan flop so that it is a timed register with a constant D, which adds it to the clock tree's sinks and to the registers; no other start cell or connection changes"

# Release 1.2's views stand at its release commit (2589324): views/ now holds those of
# release 1.3, so this configuration has no views items.
