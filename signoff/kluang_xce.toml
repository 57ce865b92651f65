include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]
design = "design.json"

# The layout that the flow builds from rtl/: release 1.0.1, and the start of the
# functional ECO (signoff/kluang_xce_eco.toml), whose layout is the one handed over.
[vars]
work = "kluang_xce"

[files]
synth = "build/$work/results/asap7/kluang_xce/base/1_2_yosys.v"
odb = "build/$work/results/asap7/kluang_xce/base/6_final.odb"
gds = "build/$work/results/asap7/kluang_xce/base/6_final.gds"
