include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]
design = "design.json"

# The layout that the flow builds from rtl/: release 1.0.1, the layout handed over,
# and the start of the functional ECO (signoff/kluang_xce_eco.toml).
[vars]
work = "kluang_xce"

[files]
synth = "build/$work/results/asap7/kluang_xce/base/1_2_yosys.v"
odb = "build/$work/results/asap7/kluang_xce/base/6_final.odb"
gds = "build/$work/results/asap7/kluang_xce/base/6_final.gds"

# hand-off views: the committed copies in views/ equal the ones make views builds from
# the final layout
[[rebuilt]]
committed = "views/kluang_xce.lef"
built = "build/$work/views/kluang_xce.lef"

[[rebuilt]]
committed = "views/kluang_xce_*.lib"
built = "build/$work/views/kluang_xce_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_lane_pins.csv"
built = "build/$work/views/kluang_xce_lane_pins.csv"

[[rebuilt]]
committed = "views/kluang_xce_*.sdc"
built = "build/$work/views/kluang_xce_*.sdc"
