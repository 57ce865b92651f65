# Kluang-XCE

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane serial-data
analyzer. It takes eight recovered lanes from the front end on fe_clk, picks one
victim and seven aggressor slots, bins every victim edge by each aggressor's recent
transitions and relative phase, and accumulates count, TIE, amplitude and TIE
squared per bin in fourteen 128x64 two-port SRAMs on a 1.0625 GHz core clock. The
host reads the bins over a 125 MHz register port. The block is signed off flat in
ASAP7 at 941 ps (SS, 0.63 V, 100 C) in three modes (func, shift, capture).

![placement](runs/r02-placement-a7.png)

The specification is [doc/plan.rst](doc/plan.rst) with the ports and registers in
[doc/interface.rst](doc/interface.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Placed cells | about 50,000 (AGGRESSORS 4 to 7) | 43,445 at AGGRESSORS = 7 | r02, a9f8d00 |
| Setup at SS, placed, func / shift / capture | WNS no worse than -47 ps | +94.5 / +716.9 / +94.5 ps (fe_clk worst) | r02, a9f8d00 |
| Starting utilization | 50% | 50% at the floorplan, 51.2% after placement | r02, a9f8d00 |
| Die | 3:2, long edge south | 180 x 120 um (core 173.52 x 115.68 um) | r02, a9f8d00 |
| Throughput | 1 victim edge per proc_clk cycle | FIGURE edges_per_kcycle 1000 | bench, a33d826 |
| Bench, coverage, mutants | pass, 90% lines and branches | 10 runs pass; 99.7% lines, 99.6% branches; mutants 30/30 and 18/20 | signoff --only, a33d826 |
| Setup at SS after the clock tree, func / shift / capture | met | +10.3 / +709.6 / +10.3 ps (proc_clk worst) | r04, 360b7ab |
| Hold at SS and FF | met | FF after the tree: -12.5 ps on 414 fe_clk endpoints (func, capture), -10.8 ps on 16 scan endpoints (shift) | r04, 360b7ab |
| Insertion delay, skew per domain | at most 350 ps, 80 ps | first tree at SS: fe 521 / 280 ps, proc 575 / 324 ps (missed) | r04, 360b7ab |
| SLVT share | at most 25% of cells | 0% at placement, 0.3% after the tree | r02, r04 |
| Static IR drop | at most 3% per rail | not yet measured | |
| Signal routing M1 to M7, power M8 and M9 | | set in the flow, not yet routed | |

## What is closed and what is open

Closed: the specification and review table, the reference model, the full RTL at
AGGRESSORS = 7, the top-level bench (ten runs, all passing, with mutants and
coverage), the constraints by mode, and the flow through placement with setup met in
all three modes at SS.

Open: hold at FF after the clock tree (r04), insertion delay and skew per domain,
routing, GDS and the whole sign-off run; the project's own scripts for insertion
delay, skew, the pulse check on the final netlist, the scan shift simulation and the
four-state reset simulation. The block is not signed off. Mutant survivors 90 and 109
change nothing that the specification defines at the ports and stay listed.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts (in `$FLOW_HOME`) with
OpenROAD and Yosys, the ASAP7 platform, Verilator, Icarus Verilog, KLayout and
Python 3.

## Use

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching into build/kluang_xce |
| `make cts`, `make route`, `make final` | the later stages, each from the saved database of the one before |
| `make mode-timing [DATABASE=...]` | setup and hold per mode and clock at SS and FF |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make ci` | the test command (`.ci/run` calls it): lock, design, bench, coverage and mutants through `signoff` beside the flow through placement, then `signoff run --early` on the placed database, the placed-design check and the floorplan check, each check also on its bad inputs; about 40 minutes on this machine |
| `python3 model/bench_cases.py` | regenerates the bench's expected values in tests/cases/bench |

build/ is a link to a folder outside the checkout, made by hand, so a clean checkout
starts empty.
