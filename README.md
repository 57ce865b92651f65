# Kluang-XCE

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane serial-data
analyzer. It takes eight recovered lanes from the front end on fe_clk, picks one
victim and seven aggressor slots, bins every victim edge by each aggressor's recent
transitions and relative phase, and accumulates count, TIE, amplitude and TIE
squared per bin in fourteen 128x64 two-port SRAMs on a 1.0625 GHz core clock. The
host reads the bins over a 125 MHz register port. The block is signed off flat in
ASAP7 at 941 ps (SS, 0.63 V, 100 C) in three modes (func, shift, capture).

![layout](runs/r10-layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## RTL freeze and outline

The RTL is frozen at commit 64c9162, changed since only in commit 0051abb (the host
reset opens the host clock switch), which a failing gate-level test called for. The outline was fixed from that synthesis
(flow/outline.mk): die 183.24 x 122.16 um, die_area_um2 22,384.6, core 176.76 x
117.84 um, 50.15% starting utilization with every flop at scan area, fourteen SRAMs in
one row at y = 86.40 um on the 2.16 um grid.

## Targets and results

Figures are from run r10, release 1.0.1: a clean checkout of commit 368b65d built
from an empty build folder by `make signoff`, then `signoff run
signoff/kluang_xce.toml --release` ([record](runs/r10-release-1.0.1.rst)). Its
layout is r09's, rebuilt: every figure below equals r09's. Proc figures that include
SRAM pins or the power of the SRAMs rest on the typical-only SRAM model and are
estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, func, shift and capture at SS, TT and FF | SIGNOFF PASS, 30 checks with --release, none open | r10 |
| Placed cells | about 50,000 (AGGRESSORS 4 to 7) | 51,513 standard cells at AGGRESSORS = 7 (45,668 synthesized) | r10 |
| Setup at SS, func / shift / capture | met | +20.4 / +670.6 / +20.4 ps | r10 |
| Hold at SS, TT and FF, every mode | met | +32.7 / +18.6 / +7.6 ps | r10 |
| Insertion delay, fe / proc, SS | at most 350 ps | 259.2 / 317.3 ps | r10 |
| Skew, fe / proc, SS and FF | at most 80 ps | 20.7 / 63.8 ps at SS, 16.9 / 57.6 ps at FF | r10 |
| Clock slew (signoff clocks) | at most 60 ps | 28.0 ps at TT | r10 |
| Slew, capacitance (signoff electrical) | Liberty and SDC limits | worst slew 270.3 ps (limit 320), load 13.1 fF (limit 23.0) | r10 |
| SLVT share | at most 25% of cells | 0.22% | r10 |
| Starting utilization, die | 50%, 3:2, long edge south | 50.15%, 183.24 x 122.16 um | r10 |
| Static IR drop | at most 3% per rail | VDD 1.64%, VSS 1.53% | r10 |
| Signal routing M1 to M7, power M8 and M9 | | no global-route overflow, no router violation, DRC passes | r10 |
| Throughput | 1 victim edge per proc_clk cycle | 1,000 edges per 1,000 proc_clk cycles (bench_edges_per_kcycle) | r10 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.7% lines, 99.6% branches; mutants 100% and 95% (control) | r10 |
| Gate-level simulation | every run on both netlists | all pass from three random starts and all ones | r10 |
| Pulse check, RTL and final netlist | two pulses per trigger, none else | pass | r10 |
| Scan shift through every chain | every chain, balanced within 10% | 8 of 8 chains, 1,000 to 1,001 flops | r10 |
| Four-state reset simulation | no unknown control output | pass on the RTL and the final netlist | r10 |
| Power on the workload | | 164.6 mW (SRAM share an estimate) | r10 |
| Hand-off SDCs against sign-off | within 1 ps | every mode and corner within 0.63 ps (`make check-views-sdc`) | r10 |

## Releases

The repository holds branch main only, so the releases are listed here.

| Release | Layout from | Views and notes | Run records | Verdict | Left open |
|---|---|---|---|---|---|
| 1.0 | 0051abb (run r09) | 43d1cd8 | [r09](runs/r09-third-signoff.rst), [r09 release](runs/r09-release.rst) | SIGNOFF PASS with --release (30 checks), on r09's own build folder | A clean rebuild of 43d1cd8 failed the rebuilt check on the three SDC views: their provenance line hashed the database, the netlist named a net after the checkout's path, and GDS and SPEF carried write dates. Fixed in 1.0.1. |
| 1.0.1 | f3179ca (run r10; inputs equal to 368b65d's) | 368b65d | [r10](runs/r10-release-1.0.1.rst) | SIGNOFF PASS from a clean checkout of 368b65d with an empty build folder: `make signoff` (30 checks, every own check passing) and `--release` (30 checks) | DR-21 (the fe and proc clock controllers' reset), DR-22 (lane register distance), the items below |

## What is closed and what is open

Release 1.0.1 is signed off from a clean checkout: `make signoff` gave SIGNOFF PASS
with signoff/pending empty and every own check of that run passing, and the
`--release` run passed too. The power-on reset check added since
(scripts/reset_start.sh) fails on it; that miss is the one row in signoff/pending
(DR-21, below), and signoff's own verdict on this checkout is still SIGNOFF PASS. Two clean builds in two folders gave the same GDS, netlist and SPEF,
byte for byte. r09 closed r08's misses at their causes: the capture-mode hold at the
register port, the controller registers' clock slew, the signal slews, the static
IR drop and the gate-level failure from a random start (the host reset now opens the
host clock switch).

## Functional ECO (release 1.1, not closed)

The fix for DR-21 is a patch in eco/ that `make eco` applies to a copy of the
sources. The copy is synthesized as rtl/ is, scripts/eco/cone_diff.py finds the six
changed registers and two new gates by comparing the netlists by logic, and
flow/eco.tcl with flow/eco_edits.tcl puts them into the routed 1.0.1 database with
every other cell locked. signoff/kluang_xce_eco.toml (with [frozen] on the 1.0.1
database) signs it off with `make signoff VARIANT=eco`. The edits are right, and
the patched sources pass the bench, coverage, mutants and the random-start reset
check, but in five routing tries the ECO left 98 to 733 router violations: the new
DFFASRHQNx1 registers carry M2 pins and an obstruction, and the controllers stand in
the densest routing ([r11](runs/r11-eco-dr21.rst)). There is no ECO layout, no
ECO sign-off and no release 1.1 yet.

The hold-and-slew ECO of r08 ([r08-eco](runs/r08-eco.rst)) used the same stage
before it took functional edits.

Open or not done:

* The fe and proc clock controllers keep an unreset enable, so at power-on their
  domains can see up to three more clock edges before a reset acts (design review
  DR-21). A gate-level check from 100 random starts (scripts/reset_start.sh) fails on
  the 1.0.1 final netlist in 25 starts ([record](runs/r10-reset-start-release.rst));
  it is listed in signoff/pending. The fix is written as a functional ECO (below),
  which is not closed.
* The plan's reset bound of three cycles was short for ``lane_lock``, whose reset path
  is five fe_clk edges long in every reset (design review DR-23). The plan now gives
  five cycles; the RTL is unchanged.
* 31 of the 480 lane input registers stand more than 20 um from their pins (up to
  86 um), against the plan's placement rule; every lane input meets setup with the
  longer wire (design review DR-22).
* Mutant 109 (a redundant SRAM read in slot 6) survives; it changes nothing at the
  ports (r09 record).
* The hand-off Liberty models func mode only, from one extraction that stands for
  every corner (the platform has one rule set).

## Hand-off views

`make views` builds into build/kluang_xce/views, from the final layout and without
running a stage: the GDS with its checksum, a LEF abstract, Liberty and SPEF at SS,
TT and FF, the final netlist with its chain-order report, one standalone SDC per mode
and the lane-bus pin order. The LEF, Liberty, SDCs and pin order are committed in
views/ (`make views-update` refreshes them) and sign-off's rebuilt check holds them
to the build. `make check-views-sdc` times each SDC on the final netlist and
sign-off's parasitics against sign-off's slack, and `make test-views` and
`make test-views-sdc` run those checks on their bad inputs. The notes for the
top level are in [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make signoff` | the whole build to GDS and the views, then `signoff run signoff/kluang_xce.toml` (every check, three modes, SS, TT and FF) beside the project's own checks; `RECORD=1` writes runs/signoff.csv |
| `make eco` | the functional ECO of eco/*.patch on the routed 1.0.1 layout (flow/eco.tcl) as the flow variant eco; `make signoff VARIANT=eco` signs it off with signoff/kluang_xce_eco.toml |
| `make eco-edits` | the patched copy's synthesis and the edits that scripts/eco/cone_diff.py finds, against eco/*.edits.txt |
| `make views`, `make views-update` | the hand-off views of the final layout; the second copies the small ones into views/ |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage into build/kluang_xce; a stage reruns when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final layout (below), each miss listed in signoff/pending |
| `make test-own-checks` | the own checks on their bad inputs, on the final layout |
| `make mode-timing DATABASE=... [PROPAGATED=1] [SPEF=...]` | setup and hold per mode and clock, one corner per session |
| `make outline` | rewrites flow/outline.mk from the synthesized netlist (done at RTL freeze) |
| `make picture` | layout picture of the final database |
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants through `signoff` beside the flow through placement, then `signoff run --early`, the placed-design and floorplan checks, the reset X-check, the RTL pulse check, the scan shift on the placed netlist, outline and cell mix, the ECO's edits and the random-start reset check, each also on its bad inputs; every step goes through scripts/ci_step.sh and the log closes on `ci: N passed, M failed`; about 45 minutes here |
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
| scripts/reset_start.sh | every domain output at its reset value by the fifth edge of its clock port after the reset falls, from 100 random power-on states (Verilator), on a netlist or the RTL | tests/cases/reset_start (the 1.0.1 netlist is its bad input) |
| scripts/eco/cone_diff.py | the ECO's changed registers and copied gates, by logic | tests/cases/eco |
| scripts/views/check_no_paths.py, scripts/views/fixed_dates.py | no view names the checkout or build folder; GDS and SPEF dates fixed | tests/cases/release |

build/ is a link to a folder outside the checkout, made by hand, so a clean checkout
starts empty.
