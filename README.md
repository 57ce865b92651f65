# Kluang-XCE

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane serial-data
analyzer. It takes eight recovered lanes from the front end on fe_clk, picks one
victim and seven aggressor slots, bins every victim edge by each aggressor's recent
transitions and relative phase, and accumulates count, TIE, amplitude and TIE
squared per bin in fourteen 128x64 two-port SRAMs on a 1.0625 GHz core clock. The
host reads the bins over a 125 MHz register port. The block is signed off flat in
ASAP7 at 941 ps (SS, 0.63 V, 100 C) in three modes (func, shift, capture).

![layout](runs/r20-layout.png)

The layout above is release 2.1's (run r20), coloured by unit, with the fourteen SRAMs
along the north edge and the lane port registers in a band along the south edge.

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). Run records are in
[runs/](runs/README.rst).

## RTL freeze and outline

The RTL in rtl/ was frozen at commit 64c9162 and changed since in commit 0051abb (the
host reset opens the host clock switch), which a failing gate-level test called for,
and in commit 9db484a for release 2.0. That commit takes in the two patches that
releases 1.1 to 1.3 carried as ECOs (DR-21, DR-24), raises LAYOUT_REVISION to 2, and
mends DR-25 (an arm accepted before fe holds the configuration) and DR-26 (held
crossing data written again in a destination reset). Commit 89851e3 raises
LAYOUT_REVISION to 3 for release 2.1 and changes nothing else. The outline was fixed
from the first synthesis (flow/outline.mk): die 183.24 x 122.16 um, die_area_um2
22,384.6, core 176.76 x 117.84 um, fourteen SRAMs in one row at y = 86.40 um on the
2.16 um grid.

## Targets and results

Figures are from run r20, release 2.1: a new layout of rtl/ at commit 89851e3 (2.0's
logic with LAYOUT_REVISION 3) with the lane port regions on and the hold ECO stage,
built from an empty build folder in a clean clone of main at NUM_CORES 12 (`make
final`, `make views-update`, then `make signoff RECORD=1` and `signoff run --release`
side by side at b889473), and signed off with signoff/kluang_xce.toml
([record](runs/r20-release-2.1.rst)). Proc figures that include SRAM pins or the power
of the SRAMs rest on the typical-only SRAM model and are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, func, shift and capture at SS, TT and FF | SIGNOFF PASS, 29 checks in `make signoff`, 30 with `--release` (record judged there), none open (frozen, antenna, levels and faults not applicable) | r20 |
| Placed cells | about 50,000 (AGGRESSORS 4 to 7) | 52,490 standard cells at AGGRESSORS = 7, 621 of them spares (46,010 synthesized) | r20 |
| Setup at SS, func / shift / capture | met | +59.4 / +631.0 / +59.4 ps (the lane input `lane_data[48]`) | r20 |
| Hold at SS, TT and FF, every mode | met | +26.7 / +18.4 / +3.8 ps (FF: `scan_in[0]` into the first flop of chain 0, shift mode) | r20 |
| Insertion delay, fe / proc, SS | at most 350 ps | 260.5 / 302.2 ps | r20 |
| Skew, fe / proc, SS and FF | at most 80 ps | 22.8 / 48.1 ps at SS, 21.2 / 43.3 ps at FF | r20 |
| Clock slew (signoff clocks) | at most 60 ps | 29.8 ps at TT | r20 |
| Slew, capacitance (signoff electrical) | Liberty and SDC limits | worst slew 275.0 ps, load 15.2 fF, both at FF (limits 320 ps, 23.0 fF) | r20 |
| SLVT share | at most 25% of cells | 0.23% | r20 |
| Starting utilization, die | 50%, 3:2, long edge south | 50.22%, 183.24 x 122.16 um | r20 |
| Static IR drop | at most 3% per rail | VDD 1.64%, VSS 1.53% | r20 |
| Signal routing M1 to M7, power M8 and M9 | | no router violation, DRC passes (the deck on 50 of 247 windows) | r20 |
| Layout revision | PARAMS.LAYOUT_REVISION raised on a layout that a host or test program must tell apart | 0x00000307 on 2.1's final netlist (scripts/revision_check.sh) | r20 |
| Lane port registers | within 20 um of their pins | 0 of 480 beyond, worst 10.02 um, median 4.62 um (scripts/lane_register_distance.tcl) | r20 |
| Spare cells | every register within 30 um of an unused spare of each type, with any one group used up | 69 groups, 621 cells, none used; worst 28.78 um, a tie-high for a port register in the south-west corner (scripts/spare_check.tcl) | r20 |
| Throughput | 1 victim edge per proc_clk cycle | 1,000 edges per 1,000 proc_clk cycles (bench_edges_per_kcycle) | r20 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass, 12 runs; 99.7% lines, 99.6% branches; mutants 100% and 95% (control) | r20 |
| Gate-level simulation | every run on both netlists | all pass from random starts and all ones | r20 |
| Reset bound at power-on | every domain's outputs at reset by the fifth clock edge | 100 random starts pass | r20 |
| Pulse check, RTL and final netlist | two pulses per trigger, none else | pass | r20 |
| Scan shift through every chain | every chain, balanced within 10% | 8 of 8 chains, 1,001 to 1,002 flops | r20 |
| Four-state reset simulation | no unknown control output | pass on the RTL and the final netlist | r20 |
| Power on the workload | | 164.6 mW (SRAM share an estimate) | r20 |
| Hand-off SDCs against sign-off | within 1 ps | miss: func and capture within 0.81 ps and shift at TT within 0.86 ps, but in shift mode at SS and FF 1,170 and 1,165 port paths are up to 4.59 and 2.26 ps off (`make check-views-sdc`; cause below) | r20 |
| Timing models against sign-off | within 1 ps | miss: every model within 0.24 ps of a flat timing of the layout on every port, but that flat timing, which reads the SDC views, is up to 4.59 ps from sign-off in shift mode at SS and 2.26 ps at FF (`make check-views-lib`; same cause) | r20 |

## Releases

The repository holds branch main only, so the releases are listed here.

| Release | Layout from | Views and notes | Run records | Verdict | Left open |
|---|---|---|---|---|---|
| 1.0 | 0051abb (run r09) | 43d1cd8 | [r09](runs/r09-third-signoff.rst), [r09 release](runs/r09-release.rst) | SIGNOFF PASS with --release (30 checks), on r09's own build folder | A clean rebuild of 43d1cd8 failed the rebuilt check on the three SDC views: their provenance line hashed the database, the netlist named a net after the checkout's path, and GDS and SPEF carried write dates. Fixed in 1.0.1. |
| 1.0.1 | f3179ca (run r10; inputs equal to 368b65d's) | 368b65d | [r10](runs/r10-release-1.0.1.rst) | SIGNOFF PASS from a clean checkout of 368b65d with an empty build folder: `make signoff` (30 checks, every own check passing) and `--release` (30 checks) | DR-21 (the fe and proc clock controllers' reset), DR-22 (lane register distance), DR-25, DR-26 |
| 1.1 | 95fdc78 (run r12, the DR-21 ECO on 1.0.1's layout) | 95fdc78 | [r12](runs/r12-eco-dr21-closed.rst), [r13](runs/r13-release-1.1.rst) | SIGNOFF PASS from a clean checkout of 95fdc78 with an empty build folder (run r13): `make signoff` (31 checks, every own check passing) and `signoff run signoff/kluang_xce_eco.toml --release` (31 checks); GDS, netlist and SPEF equal to r12's | DR-22, DR-25, DR-26 |
| 1.2 | the commit that adds the r14 record (run r14, spare cells on 1.1's layout) | 2589324 (nine timing models added to the views) | [r14](runs/r14-spares.rst), [r15](runs/r15-release-1.2.rst) | SIGNOFF PASS from a clean clone with an empty build folder (run r15: layout stages from e90b6cb, then at 2589324, which changes no stage input, `make signoff` (30 checks, every own check passing) and `signoff run signoff/kluang_xce_spare.toml --release` (30 checks)); GDS, netlist and SPEF equal to r14's; the lock check was not applicable there (the clone stood away from the lock) and passed in the working checkout | DR-22, DR-25, DR-26 |
| 1.3 | the commit that adds the r16 record (run r16, DR-24 in metal on 1.2's spares; masks M1, V1, M2, V2 and M3 new, every base layer and V0, V3 to M9 held); the ECO stages build it at 1178622 | same commit | [r16](runs/r16-metal-eco-dr24.rst) | SIGNOFF PASS of signoff/kluang_xce_metal.toml in the working checkout (run r16; every own check passing); no release run from a clean checkout was made | DR-22, DR-25, DR-26 |
| 2.0 | cf680dd (run r17, a new layout of rtl/ at 9db484a with the spare cells) | the commit that adds the r17 record | [r17](runs/r17-release-2.0.rst), [r18](runs/r18-release-2.0.rst) | SIGNOFF PASS of signoff/kluang_xce.toml (29 checks, every own check passing), in the working checkout from an empty build folder (r17); SIGNOFF PASS from a clean clone on a machine with an empty build cache (run r18: flow at ba41d78, views and sign-off at ee300dc, which changes no stage input), `make signoff` (30 checks, every own check passing) and `signoff run signoff/kluang_xce.toml --release` (30 checks), GDS, netlist and SPEF equal to r17's | DR-22 |
| 2.1 | 86a06d8 (run r20, a new layout of rtl/ at 89851e3, LAYOUT_REVISION 3, with the lane port regions and the hold ECO stage) | b889473 | [r19](runs/r19-lane-port-regions.rst), [r20](runs/r20-release-2.1.rst) | SIGNOFF PASS from a clean clone of main with an empty build folder (run r20: flow at 89851e3, final stage again at 86a06d8, views and sign-off at b889473, which changes no stage input), `make signoff` (29 checks, every own check passing) and `signoff run signoff/kluang_xce.toml --release` (30 checks) | the items below |

## What is closed and what is open

Release 2.1 closes DR-22 (doc/design_review.rst). The flow now moves every lane port
register below its pin before the scan chains are stitched, and after global placement
holds it with its input buffer in one of 32 placement regions along the south edge
(flow/lane_port_stitch.tcl, flow/lane_port_regions.tcl; run x01 found the cause). On
2.1 every one of the 480 stands within 10.02 um of its pin (2.0: 36 beyond 20 um, up
to 87.5 um), and `make own-checks` now includes that check. The logic is 2.0's, but the
chains run in another order, so a test program must tell the two apart: LAYOUT_REVISION
is 3 (PARAMS 0x00000307) and the layout was made again from synthesis (r20). Its first
sign-off missed hold at FF by 1.8 ps on one SRAM read enable. A new stage after routing
(flow/hold_eco.tcl) gives that path's inverter and flop their RVT twins, which have the
same footprint and pins, so no wire is redone, and the second sign-off passed. Run r19
had taken the same flow through sign-off at revision 2 and passed; it is not a release.

Release 2.0 closes DR-25 and DR-26 (doc/design_review.rst). CONFIG_READY, which gates
every arm, now needs fe as well as proc to hold the configuration, so an arm after a
host reset, or during a load into fe that waits for a stopped fe_clk, waits for fe.
The bench run `+test=stopped_fe` failed on 1.3's sources with 15 errors and passes on
rtl/. The status snapshot and the proc response keep an answer given before their
domain's reset, with its word, until the host withdraws the request. The crossing
unit bench (tb/unit/host/crossing_reset_tb.v, 1,152 reads with a reset in every cycle
around the capture) failed on 1.3's crossings with 263 errors and passes.

These were RTL changes to a laid-out block, so 2.0 is a new layout of rtl/, which now
holds DR-21 and DR-24 as well. PARAMS reads 0x00000207 (LAYOUT_REVISION 2, the
register map's rule for a new layout that changes the logic). The spare cells of 1.2
are placed in the clock tree stage (flow/spare_groups.tcl) and routed with the rest,
so every mask is new. It signs off with SIGNOFF PASS and every own check passing
(r17). Releases 1.1 to 1.3 closed DR-21 and DR-24 as ECOs on routed layouts (see ECOs
of earlier releases and their records).

Open or not done:

* The SDC views miss their 1 ps tolerance in shift mode at SS and FF on 2.1 (`make
  check-views-sdc`; every other mode and corner is within 0.86 ps). The misses are port
  paths: at SS 1,170 (564 input setup, 506 input hold, 100 output), up to 4.59 ps, and at
  FF 1,165, up to 2.26 ps. Setup on them keeps more than 4.8 ns of slack. On input hold
  the view is optimistic at SS by up to 4.59 ps (`acq_stop`: sign-off +26.7 ps, view
  +31.3 ps) and pessimistic at FF by up to 1.30 ps (`scan_in[0]`: sign-off +3.8 ps, view
  +2.5 ps). Sign-off times each corner in a session of its own, so at_mean_arrival names
  a different reference pin at each corner, while a view is one SDC for every corner and
  names the single pin nearest the mean at all three. On 2.1 the best such pin for
  scan_clk in shift mode is 2.55 ps from the mean at one corner. The size of the miss
  follows the layout: 1.19 ps at SS on 2.0 (r17), none on r19. A try on 2.0 that kept
  one pin and moved the port delays by the pin's distance from the mean made shift mode
  worse and was taken back (r17 record). A fix needs a view per corner, or delays that
  allow for each corner's own pin.
* The deck of sign-off's DRC runs on 50 of the die's 247 windows a draw. Three draws
  passed on 2.1 (r20: the default, `--seed 2` and `--seed 3`), as on r17 and r19; their
  overlap was not counted, so at most 150 windows were checked on each layout.
* The spare bound of 30 um holds with any one group used up (28.78 um worst on 2.1, a
  tie-high for a port register in the south-west corner; 24.76 um on 2.0), but not
  when several groups along the south edge are used: with three TIEHIs of the south row
  taken and one more group used up, 33.45 to 41.26 um on 2.1 (r20 record,
  tests/cases/spare_reach), 33.53 to 42.07 um on 2.0 (r18 record), 33.6 um on 1.2.
* The hold ECO of 2.1 (flow/hold_eco.tcl) lists two cells of this layout by name, and
  any flow change that renames or replaces them stops the stage until the list is made
  again from that layout's sign-off. A second build of 2.1 from another clean clone
  applied the list as r20 did and gave a byte-equal GDS, netlist and SPEF (r20 record);
  only r20's build was signed off.
* The bench runs at AGGRESSORS 7 in sign-off and at 4 in `tests/cases/bench_aggressors4/run.sh`
  (every run passes; 1.3's arm gate fails `stopped_fe` with 15 errors there, and
  `config_arm` stops at its limit of 40 errors). Sizes 5 and 6 are not run, and
  coverage, mutants and the gate-level runs are made at 7 only.
* The bench's config_arm run sweeps acq_arm across a configuration write. It takes the
  register map's bound for CONFIG_READY (3 host_clk and 2 proc_clk cycles after
  ``host_req``) as the second proc_clk edge after the third host_clk edge, an arm on that
  edge included, and judges arms after ``host_ack`` against STATUS reads that still show
  CONFIG_READY clear. It fails on RTL whose arm gate closes one host_clk and one
  proc_clk cycle late, and passes on RTL whose gate closes exactly on the bound edge
  (tests/cases/config_arm/README.rst). STATUS can't be read while the write holds the
  port, so CONFIG_READY low before ``host_ack`` is seen only through the ignored arms.
* Mutant 104 (func_closed's reset taken out) survives; it gates the scan clock only
  together with scan_mode, where the gate reset is held off, so it can't reach a port
  (r11 record).
* One extraction stands for every corner in the SPEF views and the timing models
  (the platform has one rule set), so only the cells' delays differ between corners.
  The models list VDD and VSS as input pins without arcs.

## ECOs of earlier releases

Releases 1.1 to 1.3 were made on routed layouts: a functional ECO for DR-21 (1.1),
spare cells (1.2) and a metal-only ECO for DR-24 on one spare inverter (1.3). Release
2.0 is a new layout of rtl/, which holds both changes, with the spare cells placed in
the clock tree stage (flow/spare_groups.tcl). The ECO scripts, patches, edit lists,
test cases and sign-off configurations stay in the tree but are no longer part of the
build or of CI. They run at commit 1178622, whose Makefile has `make eco`, `make
spare` and `make metal` (eco/README.rst).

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
| `make signoff` | the whole build to GDS and the views, then `signoff run signoff/kluang_xce.toml` (every check, three modes, SS, TT and FF) beside the project's own checks; `RECORD=1` writes runs/signoff.csv; the flow runs at NUM_CORES 12 unless told otherwise |
| `make views`, `make views-update` | the hand-off views of the final layout; the second copies the small ones into views/ |
| `make check-views-sdc`, `make check-views-lib` | the SDC views and the timing models against sign-off's slack on the final layout (`make test-views-sdc`, `make test-views-lib`: on bad inputs) |
| `make place`, `make cts`, `make grt`, `make route`, `make final` | the flow stage by stage into build/kluang_xce; a stage reruns when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final layout (below), each miss listed in signoff/pending |
| `make test-own-checks` | the own checks on their bad inputs, on the final layout |
| `make mode-timing DATABASE=... [PROPAGATED=1] [SPEF=...]` | setup and hold per mode and clock, one corner per session |
| `make outline` | rewrites flow/outline.mk from the synthesized netlist (done at RTL freeze) |
| `make picture` | layout picture of the final database |
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants of rtl/ through `signoff` beside the flow through placement, then `signoff run --early`, the placed-design and floorplan checks, the reset X-check, the RTL pulse check, the revision check, the scan shift on the placed netlist, outline and cell mix and the random-start reset check, each also on its bad inputs; the steps run in lanes side by side within 15 threads (ci.mk), each step's log is printed whole when it ends, and the log closes on `N passed, M failed`; 13 minutes (779 s) from a clean clone of b889473 with an empty HOME and an empty build folder, 23 steps, all passing, on this machine with two small runs beside it (the place step is the longest lane, the config_arm cases and the bench at AGGRESSORS 4 follow close in the RTL lane) |
| `python3 model/bench_cases.py` | regenerates the bench's expected values in tests/cases/bench |
| `tests/cases/config_arm/run.sh` | the bench's config_arm run on rtl/ and on RTL that meets the bound exactly, which must pass, and on three bad RTL patches, which must fail (in `make ci`) |
| `tests/cases/bench_aggressors4/run.sh` | every bench run at AGGRESSORS 4 on rtl/, which must pass, and on 1.3's arm gate, which must fail (in `make ci`) |
| `make lane-distance [DATABASE=...]`, `make test-lane-distance` | lane port register to pin distance, at most 20 um (DR-22), on the placed or a given database; the second on its bad inputs (on the final layout both are in `make own-checks` and `make test-own-checks`, not in `make ci`) |
| `make ... LANE_PORT_REGIONS=0` | the flow without the lane port regions, as 2.0 was placed; the switch must be given to every make call from placement on |

The project's own checks, for what `signoff` does not measure:

| Script | Measures | Bad inputs |
|---|---|---|
| scripts/clock_tree.tcl | insertion delay (at most 350 ps) and skew (at most 80 ps) of fe_clk and proc_clk, SRAM pins included, one corner per session | tests/cases/clock_tree |
| scripts/cell_mix.tcl | SLVT share, at most 25% of cells | tests/cases/cell_mix |
| scripts/outline.tcl | 3:2 outline, long edge south, 50% starting utilization, SRAM grid | tests/cases/outline |
| scripts/pulse_check.sh | two full-width pulses per capture trigger and none in shift or on a mode change, on the RTL and the final netlist, mode changes at 17 phases | tests/cases/pulse, tests/cases/clock_controller_*.v |
| scripts/scan_shift.sh | a shift through all eight chains on a netlist, chains balanced within 10% | tests/cases/scan |
| scripts/reset_xcheck.sh | no control output unknown after reset, Icarus from an all-X start, RTL and netlist | tests/cases/reset |
| scripts/reset_start.sh | every domain output at its reset value by the fifth edge of its clock port after the reset falls, from 100 random power-on states (Verilator), on a netlist or the RTL | tests/cases/reset_start (the RTL with the gate reset patched out is its bad input) |
| scripts/eco/cone_diff.py (releases 1.1 to 1.3, at 1178622) | the ECO's changed registers and copied gates, by logic | tests/cases/eco |
| scripts/spare_check.tcl | every spare group present and tied, outputs open, dont_touch set, no SLVT, used spares listed, each register within 30 um of an unused spare of each type with any one group used up | tests/cases/spares |
| scripts/revision_check.sh | PARAMS.LAYOUT_REVISION on an RTL folder or a final netlist (3 on release 2.1, 2 on 2.0) | tests/cases/revision |
| scripts/eco/spare_map.py (release 1.3, at 1178622) | the metal-only ECO's changed register inputs, by proof, and their patch on existing nets and spares | tests/cases/metal_eco |
| flow/metal_eco.tcl, its write session (release 1.3, at 1178622) | every net of the written database with exactly the pins of the edited one | the broken DEF of r16's second try (r16 record) |
| scripts/lane_register_distance.tcl | every lane port register within 20 um of its pin (the plan's placement rule, DR-22), on the final layout in `make own-checks` from 2.1; a miss on 2.0 (36 of 480 beyond, worst 87.48 um, on r18's final database), a pass on 2.1 (r20) | tests/cases/lane_register_distance |
| scripts/views/check_no_paths.py, scripts/views/fixed_dates.py | no view names the checkout or build folder; GDS and SPEF dates fixed | tests/cases/release |

build/ is a link to a folder outside the checkout, made by hand, so a clean checkout
starts empty.
