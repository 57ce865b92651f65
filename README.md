# Kluang-XCE

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane serial-data
analyzer. It takes eight recovered lanes from the front end on fe_clk, picks one
victim and seven aggressor slots, bins every victim edge by each aggressor's recent
transitions and relative phase, and accumulates count, TIE, amplitude and TIE
squared per bin in fourteen 128x64 two-port SRAMs on a 1.0625 GHz core clock. The
host reads the bins over a 125 MHz register port. The block is signed off flat in
ASAP7 at 941 ps (SS, 0.63 V, 100 C) in three modes (func, shift, capture).

![layout](runs/r14-layout.png)

The placement above is r14's, which 1.3 keeps; [r16](runs/r16-metal-eco-dr24.rst) shows the window that its metal change touched.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## RTL freeze and outline

The RTL in rtl/ is frozen at commit 64c9162, changed since only in commit 0051abb (the
host reset opens the host clock switch), which a failing gate-level test called for.
Releases 1.1 and 1.2 change it further only through the DR-21 patch in eco/, and
release 1.3 through that patch and the DR-24 patch, which make applies to copies of
their own. The outline was fixed from that synthesis (flow/outline.mk): die 183.24 x
122.16 um, die_area_um2 22,384.6, core 176.76 x 117.84 um, 50.15% starting
utilization with every flop at scan area, fourteen SRAMs in one row at y = 86.40 um on
the 2.16 um grid.

## Targets and results

Figures are from run r16, release 1.3: release 1.2's routed layout with design
review DR-24 made in metal alone on one spare inverter, in the working checkout on
the build folder of r14 (`make metal`, the views, `make own-checks`, then `signoff
run signoff/kluang_xce_metal.toml --record`), signed off with [frozen] against 1.2
(placement, base layers, pins, pin order, outline and clock tree, and every mask
but M1, V1, M2, V2 and M3) and equiv against the patched sources
([record](runs/r16-metal-eco-dr24.rst)). Release 1.2's figures are in
[r14](runs/r14-spares.rst) and equal 1.3's except where the table says so. The
release run of 1.3 from a clean checkout with `--release` has not been made yet.
Proc figures that include SRAM pins or the power of the SRAMs rest on the
typical-only SRAM model and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, func, shift and capture at SS, TT and FF | SIGNOFF PASS, 30 checks, none open, [frozen] against 1.2 and equiv against the patched sources | r16 |
| Placed cells | about 50,000 (AGGRESSORS 4 to 7) | 52,137 standard cells at AGGRESSORS = 7, 621 of them spares, one used by DR-24 (46,100 synthesized for 1.1) | r16 |
| Setup at SS, func / shift / capture | met | +24.8 / +631.5 / +24.8 ps | r16 |
| Hold at SS, TT and FF, every mode | met | +33.3 / +20.0 / +0.7 (FF: an SRAM read address pin, an estimate) ps | r16 |
| Insertion delay, fe / proc, SS | at most 350 ps | 259.6 / 323.4 ps | r16 |
| Skew, fe / proc, SS and FF | at most 80 ps | 21.4 / 70.5 ps at SS, 17.5 / 64.2 ps at FF | r16 |
| Clock slew (signoff clocks) | at most 60 ps | 26.3 ps at TT | r16 |
| Slew, capacitance (signoff electrical) | Liberty and SDC limits | worst slew 268.6 ps, load 13.2 fF at SS (limits 320 ps, 23.0 fF) | r16 |
| SLVT share | at most 25% of cells | 0.22% | r16 |
| Starting utilization, die | 50%, 3:2, long edge south | 50.15%, 183.24 x 122.16 um | r16 |
| Static IR drop | at most 3% per rail | VDD 1.64%, VSS 1.53% | r16 |
| Signal routing M1 to M7, power M8 and M9 | | no router violation, DRC passes | r16 |
| Metal-only ECO (1.3) | base layers and every mask it needn't change held | no cell added, removed, resized or moved; 4 nets changed; M1, V1, M2, V2, M3 changed, V0 and V3 to M9 held | r16 |
| Layout revision | PARAMS.LAYOUT_REVISION = 1 on 1.3 | 0x00000107 on 1.3's final netlist; 0x00000007 on 1.2's (scripts/revision_check.sh) | r16, r14 |
| Spare cells | every register within 30 um of an unused spare of each type, with any one group used up | 69 groups, 621 cells, 1 used; worst 29.13 um, an inverter beside the taken one (24.54 um on 1.2) (scripts/spare_check.tcl) | r16 |
| Throughput | 1 victim edge per proc_clk cycle | 1,000 edges per 1,000 proc_clk cycles (bench_edges_per_kcycle) | r16 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass; 99.7% lines, 99.6% branches; mutants 100% and 95% (control) | r16 |
| Gate-level simulation | every run on both netlists | all pass from random starts and all ones | r16 |
| Reset bound at power-on | every domain's outputs at reset by the fifth clock edge | 100 random starts pass: lane_lock by edge 5, acq_done by edge 3 | r16 |
| Pulse check, RTL and final netlist | two pulses per trigger, none else | pass | r16 |
| Scan shift through every chain | every chain, balanced within 10% | 8 of 8 chains, 1,000 to 1,001 flops | r16 |
| Four-state reset simulation | no unknown control output | pass on the RTL and the final netlist | r16 |
| Power on the workload | | 164.7 mW (SRAM share an estimate) | r16 |
| Hand-off SDCs against sign-off | within 1 ps | every mode and corner within 0.47 ps, every endpoint within 0.861 ps (`make check-views-sdc`) | r16 |
| Timing models against sign-off | within 1 ps | func, shift and capture at SS, TT and FF: every port within 0.77 ps of a flat timing of the layout (0.24 ps on r14's), which is within 0.86 ps of sign-off's (`make check-views-lib`) | r16 |

## Releases

The repository holds branch main only, so the releases are listed here.

| Release | Layout from | Views and notes | Run records | Verdict | Left open |
|---|---|---|---|---|---|
| 1.0 | 0051abb (run r09) | 43d1cd8 | [r09](runs/r09-third-signoff.rst), [r09 release](runs/r09-release.rst) | SIGNOFF PASS with --release (30 checks), on r09's own build folder | A clean rebuild of 43d1cd8 failed the rebuilt check on the three SDC views: their provenance line hashed the database, the netlist named a net after the checkout's path, and GDS and SPEF carried write dates. Fixed in 1.0.1. |
| 1.0.1 | f3179ca (run r10; inputs equal to 368b65d's) | 368b65d | [r10](runs/r10-release-1.0.1.rst) | SIGNOFF PASS from a clean checkout of 368b65d with an empty build folder: `make signoff` (30 checks, every own check passing) and `--release` (30 checks) | DR-21 (the fe and proc clock controllers' reset), DR-22 (lane register distance) |
| 1.1 | 95fdc78 (run r12, the DR-21 ECO on 1.0.1's layout) | 95fdc78 | [r12](runs/r12-eco-dr21-closed.rst), [r13](runs/r13-release-1.1.rst) | SIGNOFF PASS from a clean checkout of 95fdc78 with an empty build folder (run r13): `make signoff` (31 checks, every own check passing) and `signoff run signoff/kluang_xce_eco.toml --release` (31 checks); GDS, netlist and SPEF equal to r12's | DR-22, the items below |
| 1.2 | the commit that adds the r14 record (run r14, spare cells on 1.1's layout) | 2589324 (nine timing models added to the views) | [r14](runs/r14-spares.rst), [r15](runs/r15-release-1.2.rst) | SIGNOFF PASS from a clean clone with an empty build folder (run r15: layout stages from e90b6cb, then at 2589324, which changes no stage input, `make signoff` (30 checks, every own check passing) and `signoff run signoff/kluang_xce_spare.toml --release` (30 checks)); GDS, netlist and SPEF equal to r14's; the lock check was not applicable there (the clone stood away from the lock) and passed in the working checkout | DR-22, the items below |
| 1.3 | the commit that adds the r16 record (run r16, DR-24 in metal on 1.2's spares; masks M1, V1, M2, V2 and M3 new, every base layer and V0, V3 to M9 held) | same commit | [r16](runs/r16-metal-eco-dr24.rst) | SIGNOFF PASS of signoff/kluang_xce_metal.toml in the working checkout (run r16; every own check passing); the release run from a clean checkout with `--release` is not yet made | DR-22, the items below |

## What is closed and what is open

Release 1.3 closes DR-24: PARAMS[11:8] reads LAYOUT_REVISION 1, where 1.0 to 1.2 read
0 (doc/interface.rst). The revision check failed on 1.2's final netlist (r14) and
passes on the patched RTL and on 1.3's final netlist (r16). The change was made on
1.2's routed layout in metal alone: scripts/eco/spare_map.py mapped it onto one
spare inverter, and flow/metal_eco.tcl routed the two nets that gained a pin on M2
and M3 with every other net held, and kept the wires of the two that only lost one.
signoff/kluang_xce_metal.toml signs it off with [frozen] against 1.2 (placement,
base layers, pins, pin order, outline and clock tree with no exception, and the
layers V0, V3 and M4 to M9) and equiv against the patched sources: SIGNOFF PASS with
every own check passing, the spare check reporting the inverter as used (r16).

Release 1.2 adds 69 groups of spare cells (621 cells) to 1.1's routed layout, so that
a logic fix after tape-out can be made in metal alone (doc/plan.rst, section Spare
cells). flow/spares.tcl places them with every start cell locked and routes every net
again from the global routes; signoff/kluang_xce_spare.toml signs the result off with
[frozen] against 1.1 (placement, pins, pin order, outline, clock tree and logic kept,
with the spare flops as the only exception) and equiv against 1.1's netlist: SIGNOFF
PASS with every own check passing, the spare check included (run r14). 1.1's own
configuration still signs off its layout, without views items (run r14).

Release 1.1 closes DR-21. The fe and proc clock controllers now open their gates on
their own reset, and the random-start reset check (scripts/reset_start.sh), which
fails on 1.0.1 in 25 of 100 starts, passes on 1.1's final netlist. The change went
into 1.0.1's routed layout as a functional ECO. signoff/kluang_xce_eco.toml signs it
off with [frozen] against the 1.0.1 database (placement, pins, pin order, outline and
clock tree kept; only the six replaced registers listed) and equiv against the
patched RTL's netlist: SIGNOFF PASS with signoff/pending empty and every own check
passing (r12), and again from a clean checkout with --release (r13). r09 closed r08's misses at their causes: the capture-mode hold at the
register port, the controller registers' clock slew, the signal slews, the static IR
drop and the gate-level failure from a random start.

Open or not done:

* Release 1.3 is signed off in the working checkout (r16) but its release run from a
  clean checkout with `--release` has not been made (a clean build to 1.3 takes about
  six and a half hours on this machine).
* views/ holds 1.3's views. The views of 1.2, 1.1 and 1.0.1 stand at their release
  commits (2589324, 95fdc78 and 368b65d); signoff/kluang_xce_spare.toml,
  signoff/kluang_xce_eco.toml and signoff/kluang_xce.toml have no views items, so
  `VARIANT=spare`, `VARIANT=eco` and `VARIANT=base` still sign off.
* flow/metal_eco.tcl now sets the taps and SRAMs LOCKED again after its DEF round
  trip, as 1.2 has them. r16's full sign-off ran before that change; on the database
  with it, the views equal the committed ones and frozen, rebuilt and placement pass,
  and the rest of sign-off has not been run again (r16 record).
* With the inverter of group r2_c2 taken, the inverter reach with any one more group
  used up is 29.13 um, against the bound of 30 um (24.54 um on 1.2).
* The spare bound of 30 um holds with any one group used up (24.54 um worst), but not
  when several groups along the south edge are used (33.6 um with three TIEHIs of the
  south row taken).
* Hold at FF fell from +6.6 ps (1.1) to +0.7 ps (1.2), at slot 6's SRAM read address.
  The rerouted SRAM clock nets arrive later (proc_clk insertion 317.0 to 323.4 ps at
  SS, skew 63.7 to 70.5 ps), and the figure rests on the typical-only SRAM model, so
  it is an estimate with little margin (r14 record).
* The spare stage, like the DR-21 ECO, routes every net again, so every mask of 1.2
  is new (the new cells change the base layers in any case).
* scripts/eco/cone_diff.py, which the DR-21 ECO uses, finds no change for DR-24 (its
  random signatures miss a one-address decode), so spare_map.py compares by proof.
* The ECO routes every net again from the global routes, so sign-off counts 23,432
  nets whose wires differ from 1.0.1's, where the aim was to route only the 26 nets
  whose pins changed. Five tries that routed only those nets, or those and their
  neighbours, left 98 to 733 router violations beside the controllers
  ([r11](runs/r11-eco-dr21.rst)). No cell other than the new ones moved.
* 31 of the 480 lane input registers stand more than 20 um from their pins (up to
  86 um), against the plan's placement rule; every lane input meets setup with the
  longer wire (design review DR-22).
* Mutant 109 (a redundant SRAM read in slot 6) survives; it changes nothing at the
  ports (r09 record). Mutant 104 of the patched sources (func_closed's new reset
  taken out) survives as well; it gates the scan clock only together with scan_mode,
  where the gate reset is held off, so it can't reach a port (r11 record).
* One extraction stands for every corner in the SPEF views and the timing models
  (the platform has one rule set), so only the cells' delays differ between corners.
  The models list VDD and VSS as input pins without arcs.

## Functional ECO

A late change to the released layout is a patch in eco/ that make applies to a copy
of the sources, so rtl/ and the 1.0.1 layout still rebuild as they were. `make eco`
synthesizes the copy as rtl/ is synthesized, and scripts/eco/cone_diff.py compares
that netlist with 1.0.1's by logic. For DR-21 it finds six registers that gain an
asynchronous set or reset and one NAND2 per controller
(eco/dr21_controller_reset.edits.txt). flow/eco.tcl with flow/eco_edits.tcl then edits
the routed 1.0.1 database: it replaces the registers, adds the gates, repairs slew
and hold on sign-off's parasitics of 1.0.1, places only the new cells with every
other cell locked, and routes again. `make signoff` builds 1.0.1 and the ECO and signs
off the ECO's layout; `make signoff VARIANT=base` signs off 1.0.1 with
signoff/kluang_xce.toml. The hold-and-slew ECO of r08 ([r08-eco](runs/r08-eco.rst))
used the same stage before it took functional edits.

## Metal-only ECO

Release 1.3 carries DR-24 (PARAMS.LAYOUT_REVISION) into 1.2's routed layout on its
spare cells, with every cell and fill cell where 1.2 has it (eco/README.rst).
`make metal-edits` proves which register inputs of 1.2's layout netlist differ from
the netlist of 1.3's sources (scripts/eco/spare_map.py) and maps each change onto
existing nets and the nearest spares; `make metal` rewires them and routes only the
nets that gained a pin, with every other net held, on the lowest layers that reach
(flow/metal_eco.tcl). signoff/kluang_xce_metal.toml holds every mask that did not
change under [frozen] layers.

## Hand-off views

`make views` builds into build/kluang_xce/views, from the final layout and without
running a stage: the GDS with its checksum, a LEF abstract, SPEF at SS, TT and FF, a
Liberty timing model for each of func, shift and capture at SS, TT and FF (one
OpenROAD session each), the final netlist with its chain-order report, one standalone
SDC per mode and the lane-bus pin order. The LEF, Liberty, SDCs and pin order are
committed in views/ (`make views-update` refreshes them) and sign-off's rebuilt check
holds them to the build. `make check-views-sdc` times each SDC on the final netlist
and sign-off's parasitics against sign-off's slack. `make check-views-lib` times each
model in a minimal top against a flat timing of the layout, and that flat timing
against sign-off's port slack, within 1 ps. `make test-views`, `make test-views-sdc`
and `make test-views-lib` run those checks on their bad inputs. The notes for the
top level are in [doc/integration.rst](doc/integration.rst).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make signoff` | the whole build to GDS, the functional ECO, the spare cells, the metal-only ECO and the views, then `signoff run signoff/kluang_xce_metal.toml` (every check, three modes, SS, TT and FF, [frozen] against 1.2 with the held masks) beside the project's own checks; `VARIANT=spare` signs off 1.2's layout with signoff/kluang_xce_spare.toml, `VARIANT=eco` 1.1's with signoff/kluang_xce_eco.toml and `VARIANT=base` 1.0.1's with signoff/kluang_xce.toml; `RECORD=1` writes runs/signoff.csv |
| `make metal`, `make metal-edits` | release 1.3: DR-24 on 1.2's spare cells in metal alone (flow/metal_eco.tcl), and the mapping that it applies (scripts/eco/spare_map.py), as the flow variant metal |
| `make spare` | the spare cells of release 1.2 on the routed 1.1 layout (flow/spares.tcl) as the flow variant spare |
| `make eco` | the functional ECO of eco/*.patch on the routed 1.0.1 layout (flow/eco.tcl) as the flow variant eco |
| `make eco-edits` | the patched copy's synthesis and the edits that scripts/eco/cone_diff.py finds, against eco/*.edits.txt |
| `make views`, `make views-update` | the hand-off views of the final layout; the second copies the small ones into views/ |
| `make check-views-sdc`, `make check-views-lib` | the SDC views and the timing models against sign-off's slack on the final layout (`make test-views-sdc`, `make test-views-lib`: on bad inputs) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage into build/kluang_xce; a stage reruns when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final layout (below), each miss listed in signoff/pending |
| `make test-own-checks` | the own checks on their bad inputs, on the final layout |
| `make mode-timing DATABASE=... [PROPAGATED=1] [SPEF=...]` | setup and hold per mode and clock, one corner per session |
| `make outline` | rewrites flow/outline.mk from the synthesized netlist (done at RTL freeze) |
| `make picture` | layout picture of the final database |
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants of release 1.3's patched sources through `signoff` beside the flow through placement, then `signoff run --early`, the placed-design and floorplan checks, the reset X-check (on 1.1's and 1.3's sources too), the RTL pulse check, the scan shift on the placed netlist, outline and cell mix, the ECO's edits, the random-start reset check, the metal ECO's mapping cases and the revision check on 1.1's netlist and 1.3's sources, each also on its bad inputs; the steps run in lanes side by side within 15 threads (ci.mk), each step's log is printed whole when it ends, and the log closes on `N passed, M failed`; 33 minutes from a clean checkout with an empty HOME, 26 steps, on this machine beside an 8-thread flow run (the place step, 21 minutes of it, is the longest lane), measured before the four release 1.3 steps were added (about 6 minutes of one-thread steps, in a lane beside the place step) |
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
| scripts/spare_check.tcl | every spare group present and tied, outputs open, dont_touch set, no SLVT, used spares listed, each register within 30 um of an unused spare of each type with any one group used up | tests/cases/spares |
| scripts/revision_check.sh | PARAMS.LAYOUT_REVISION on an RTL folder or a final netlist (release 1.3) | tests/cases/revision |
| scripts/eco/spare_map.py | the metal-only ECO's changed register inputs, by proof, and their patch on existing nets and spares | tests/cases/metal_eco |
| flow/metal_eco.tcl (its write session) | every net of the written database with exactly the pins of the edited one | the broken DEF of r16's second try (r16 record) |
| scripts/views/check_no_paths.py, scripts/views/fixed_dates.py | no view names the checkout or build folder; GDS and SPEF dates fixed | tests/cases/release |

build/ is a link to a folder outside the checkout, made by hand, so a clean checkout
starts empty.
