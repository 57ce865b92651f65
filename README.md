# Kluang-XCE

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane serial-data
analyzer. It takes eight recovered lanes from the front end on fe_clk, picks one
victim and seven aggressor slots, bins every victim edge by each aggressor's recent
transitions and relative phase, and accumulates count, TIE, amplitude and TIE
squared per bin in fourteen 128x64 two-port SRAMs on a 1.0625 GHz core clock. The
host reads the bins over a 125 MHz register port. The block is signed off flat in
ASAP7 at 941 ps (SS, 0.63 V, 100 C) in three modes (func, shift, capture).

![layout](runs/r08-layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## RTL freeze and outline

The RTL is frozen at commit 64c9162. The outline was fixed from that synthesis
(flow/outline.mk): die 183.24 x 122.16 um, die_area_um2 22,384.6, core 176.76 x
117.84 um, 50.15% starting utilization with every flop at scan area, fourteen SRAMs in
one row at y = 86.40 um on the 2.16 um grid.

## Targets and results

Figures are from run r08 (commit 2d78406, whole layout and `signoff run`) unless the
row names another run. Proc figures that include SRAM pins or the power of the SRAMs
rest on the typical-only SRAM model and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Placed cells | about 50,000 (AGGRESSORS 4 to 7) | 51,622 at AGGRESSORS = 7 (45,772 synthesized) | r08 |
| Setup at SS, func / shift / capture | met | +38.8 / +627.5 / +38.8 ps | r08 |
| Hold at SS, TT and FF, every mode | met | missed by 0.98 ps at one endpoint (capture, FF, host_addr[3]); shift at SS +20.4 ps, func at FF +6.9 ps | r08 |
| Insertion delay, fe / proc, SS | at most 350 ps | 258.7 / 302.2 ps (extracted) | r08 |
| Skew, fe / proc, SS and FF | at most 80 ps | 23.7 / 52.1 ps at SS, 18.7 / 46.7 ps at FF | r08 |
| Clock slew (signoff clocks) | at most 60 ps | 72.3 ps at TT on 10 proc controller registers (missed) | r08 |
| Slew, capacitance (signoff electrical) | Liberty and SDC limits | 4 pins at 323.5 ps against 320 (missed) | r08 |
| SLVT share | at most 25% of cells | 0.23% | r08 |
| Starting utilization, die | 50%, 3:2, long edge south | 50.15%, 183.24 x 122.16 um | r08 |
| Static IR drop | at most 3% per rail | 3.41% on VDD (missed; r06: 2.99%) | r08 |
| Signal routing M1 to M7, power M8 and M9 | | routed, no router violation; DRC clean but for the two pending rows that no longer match | r08 |
| Throughput | 1 victim edge per proc_clk cycle | 1,000 edges per 1,000 proc_clk cycles (bench_edges_per_kcycle) | r08 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.7% lines, 99.6% branches; mutants 100% and 90% | r08 |
| Gate-level simulation | every run on both netlists | synthesized netlist: all pass; final netlist: every test fails from start state seed3 (one host_ack in the power-on reset), passes from the other three | r08 |
| Pulse check, RTL and final netlist | two pulses per trigger, none else | pass | r08 |
| Scan shift through every chain | every chain, balanced within 10% | 8 of 8 chains, 993 to 1001 flops | r08 |
| Four-state reset simulation | no unknown control output | pass on the RTL and the final netlist | r08 |
| Power on the workload | | 164.5 mW (SRAM share an estimate) | r08 |

## What is closed and what is open

The block is not signed off. The second whole run (r08, `make signoff RECORD=1`)
passed 22 signoff checks and every own check, and wrote runs/signoff.csv.

Closed by r08: the grid's DRC (M6 and M7 straps between the M5 straps and the M8/M9
mesh), the shift-mode hold miss at lane_tie[3] (scan_clk balanced across the domains,
flow/scan_clock_balance.tcl), the SRAM address hold misses at FF (15 ps hold margin),
the record. The drc and record checks fail in r08 only on their now unmatched pending
rows, which are removed.

Open, each with its row in signoff/pending:

* Hold: 0.98 ps at one endpoint in capture at FF.
* Clock slew 72.3 ps at TT on the proc controller's own registers: the BUFx12f did not
  cure it, so their distance from the buffer does.
* Electrical slew: four placement-buffer inputs 3.5 ps over 320 ps.
* IR drop 3.41% on VDD near the north edge with the new grid.
* gatesim on the final netlist from start state seed3: one host_ack pulse at 29.3 ns,
  during the power-on host reset; not yet traced.
* The ECO stage (flow/eco.tcl, `make eco`) reroutes everything from the guides after
  DRT-1231, and on r06 ended with 60 router violations (r07, attempt 6); no ECO layout
  has been signed off.

The own checks' bad inputs ran on r08 (`make test-own-checks` on the final layout,
`make ci-own` on the placed one): each bad input failed its check, and each good one
passed. signoff/pending was checked against r08 with `signoff run --only
electrical,clocks,slack,ir`: every miss there is OPEN under its row.

Mutant survivors 90 and 109 of the first session were not drawn in r08 (mutants 100%
and 90%). The SRAM model is typical only, so SRAM timing and power are estimates.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make signoff` | the whole build to GDS, then `signoff run signoff/kluang_xce.toml` (every check, three modes, SS, TT and FF) beside the project's own checks; `RECORD=1` writes runs/signoff.csv |
| `make eco` | the ECO on the routed block (flow/eco.tcl) as the flow variant eco; it has not routed clean yet (r07) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage into build/kluang_xce; a stage reruns when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final layout (below), each miss listed in signoff/pending |
| `make test-own-checks` | the own checks on their bad inputs, on the final layout |
| `make mode-timing DATABASE=... [PROPAGATED=1] [SPEF=...]` | setup and hold per mode and clock, one corner per session |
| `make outline` | rewrites flow/outline.mk from the synthesized netlist (done at RTL freeze) |
| `make picture` | layout picture of the final database |
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants through `signoff` beside the flow through placement, then `signoff run --early`, the placed-design and floorplan checks, the reset X-check, the RTL pulse check, the scan shift on the placed netlist, outline and cell mix, each also on its bad inputs; about 35 minutes here |
| `python3 model/bench_cases.py` | regenerates the bench's expected values in tests/cases/bench |

The project's own checks, for what `signoff` does not measure:

| Script | Measures | Bad inputs |
|---|---|---|
| scripts/clock_tree.tcl | insertion delay (at most 350 ps) and skew (at most 80 ps) of fe_clk and proc_clk, SRAM pins included, one corner per session | tests/cases/clock_tree |
| scripts/cell_mix.tcl | SLVT share, at most 25% of cells | tests/cases/cell_mix |
| scripts/outline.tcl | 3:2 outline, long edge south, 50% starting utilization, SRAM grid | tests/cases/outline |
| scripts/pulse_check.sh | two full-width pulses per capture trigger and none in shift or on a mode change, on the RTL and the final netlist, mode changes at 17 phases | tests/cases/pulse, tests/cases/clock_controller_*.v |
| scripts/scan_shift.sh | a shift through all eight chains on a netlist, chains balanced within 10% | tests/cases/scan |
| scripts/reset_xcheck.sh | no control output unknown after reset, Icarus from an all-X start, RTL and netlist | tests/cases/reset |

build/ is a link to a folder outside the checkout, made by hand, so a clean checkout
starts empty.
