include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]
design = "design.json"

# Release 2.0: the layout that the flow builds from rtl/, spare cells included.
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
built = "build/$work/views/base/kluang_xce.lef"

[[rebuilt]]
committed = "views/kluang_xce_func_*.lib"
built = "build/$work/views/base/kluang_xce_func_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_shift_*.lib"
built = "build/$work/views/base/kluang_xce_shift_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_capture_*.lib"
built = "build/$work/views/base/kluang_xce_capture_*.lib"

[[rebuilt]]
committed = "views/kluang_xce_lane_pins.csv"
built = "build/$work/views/base/kluang_xce_lane_pins.csv"

[[rebuilt]]
committed = "views/kluang_xce_*.sdc"
built = "build/$work/views/base/kluang_xce_*.sdc"
