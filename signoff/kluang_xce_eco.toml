include = ["signoff/kluang_xce.limits.toml", "signoff/kluang_xce_common.toml"]

# The functional ECO on the routed start layout (signoff/kluang_xce.toml): the patches
# in eco/ applied to a copy of the sources, that copy synthesized, and the changed
# registers' logic carried into the layout by flow/eco.tcl.
design = "build/$work/eco_design.json"

[vars]
work = "kluang_xce"

[files]
synth = "build/$work/results/asap7/kluang_xce/eco/1_2_yosys.v"
odb = "build/$work/results/asap7/kluang_xce/eco/6_final.odb"
gds = "build/$work/results/asap7/kluang_xce/eco/6_final.gds"

[frozen]
start = "build/$work/results/asap7/kluang_xce/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_fe_clock.func_closed$_DFF_P_",
  "u_fe_clock.func_closed$_DFF_PN0_",
  "u_fe_clock.func_enable$_DFF_P_",
  "u_fe_clock.func_enable$_DFF_PN1_",
  "u_fe_clock.second_pulse$_SDFF_PN0_",
  "u_fe_clock.second_pulse$_DFF_PN0_",
  "u_proc_clock.func_closed$_DFF_P_",
  "u_proc_clock.func_closed$_DFF_PN0_",
  "u_proc_clock.func_enable$_DFF_P_",
  "u_proc_clock.func_enable$_DFF_PN1_",
  "u_proc_clock.second_pulse$_SDFF_PN0_",
  "u_proc_clock.second_pulse$_DFF_PN0_",
]
reason = "DR-21: the fe and proc clock controllers' func_enable, func_closed and second_pulse registers gain an asynchronous set or reset from the controller's reset (eco/dr21_controller_reset.patch), so each is replaced by a DFFASRHQNx1 under its new name; a NAND2 gate per controller and the nearest tie cells of the flow drive the new pins"

# the ECO's edits: the registers and gates that scripts/eco/cone_diff.py finds between
# the start layout's netlist and the patched RTL's
[[rebuilt]]
committed = "eco/dr21_controller_reset.edits.txt"
built = "build/$work/results/asap7/kluang_xce/eco/eco_edits.txt"
