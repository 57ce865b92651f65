r14: spare cells for release 1.2
================================

flow/spares.tcl put 69 groups of spare cells, 621 cells in all, into the routed
release 1.1 layout, and the result signed off with [frozen] and equiv against 1.1.
The plan is in the specification (section Spare cells): one NAND2x1, NOR2x1, INVx2,
BUFx6f, AOI21x1, OAI21x1, DFFHQNx1, TIELOx1 and TIEHIx1 in each group, all LVT, every
input on the group's TIELO, outputs open, dont_touch set, and the spare flop clocked
from the nearest scan flop's leaf net.

Run on a build folder rebuilt from an empty folder (``make eco``, whose final netlist
has r13's sha256, beb1cf74...f0ad), then ``make spare`` at NUM_CORES 8, the views,
``make own-checks`` and ``signoff run signoff/kluang_xce_spare.toml -j 8 --record``,
with flow/spares.tcl as in 92fe79e and the configuration as in 140e973.

One spare flop first
--------------------

Before the whole grid, one group (r2_c4) was placed by the same script with the
routing left out, and ``signoff run --only timing`` judged it. Every timing check
passed with the spare flop clocked from leaf net clknet_leaf_45_fe_clock and its D on
the tie net::

  PASS  electrical   19 of 19 items passed
  PASS  corners      14 of 14 items passed
  PASS  slack        66 of 66 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  clocks       27 of 27 items passed
  PASS  sdc          32 of 32 items passed
  figures: period_ns=0.941 setup_slack_ns=0.021724 hold_slack_ns=0.006645 timed_endpoints=51333

The parasitics check failed on exactly the two nets that the trial left unrouted
(clknet_leaf_45_fe_clock, spare_tie_r2_c4), as it must. The full stage was started
while this trial ran, and its result came before the full stage's routing had
finished.

The stage
---------

The legalizer placed each spare at the nearest free sites with every start cell
locked and two free sites of padding on each side::

  spares: 69 groups
  spares: 621 cells placed at their grid points
  Placement Analysis: total displacement 367.1 u, max displacement 4.4 u
  spares: 130 nets new or changed
  spares: 52449 nets lose their wires

130 nets are the 69 tie nets and the 61 clock leaves that took a spare flop. Every
net lost its wires and was routed again from the global routes, as in the DR-21 ECO
(r12): in the last session's first trial, which rerouted only the touched nets, the
router went from 45 to 24 violations and then stopped on DRT-1231, a scan flop's SI
pin without access about 30 um from the group, on a net that it had not touched. The
new cells change the base layers, so every mask of 1.2 is new whichever way it is
routed. From the guides the router converged as in r12::

  [INFO DRT-0199]   Number of violations = 17949.
  [INFO DRT-0199]   Number of violations = 3199.
  [INFO DRT-0199]   Number of violations = 2595.
  [INFO DRT-0199]   Number of violations = 92.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 09:43:49, elapsed time = 01:27:09, memory = 17246.90 (MB), peak = 20392.42 (MB)
  spares: detailed route left 0 violations

The detailed route took 87 minutes here, against 32 for r12's on the same kind of
run; this session's machine was slower throughout (the flow's own route stage took
70 minutes).

Sign-off
--------

The first full run failed only [frozen], on the 69 spare flops and nothing else::

  fail clock_tree: 69 changes: spare_dff_r0_c0 (added), spare_dff_r0_c1 (added), ... and 64 more
  fail logic: 69 changes: spare_dff_r0_c0 (added), spare_dff_r0_c1 (added), ... and 64 more

Each spare flop joins a leaf of the tree and is a register, so both items name it.
signoff/kluang_xce_spare.toml now lists ``spare_dff_*`` under except with that
reason, and the run was made again from the start::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  SIGNOFF PASS kluang_xce_spare: 30 passed; not applicable: antenna, levels, faults, record

equiv is against 1.1's synthesized netlist, and the figures went to runs/signoff.csv.
The same session also ran ``signoff run signoff/kluang_xce_eco.toml`` on the rebuilt
1.1 layout, whose configuration no longer has views items: SIGNOFF PASS, 31 passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r12)
     - 1.2 (r14)
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 9, 6, 0, 0 (against 1.0.1)
     - 552, 0, 0, 0 (the 69 flops are excepted)
   * - nets_rerouted
     - 23,432
     - 24,472
   * - Setup at SS, func / shift / capture (ps)
     - +21.7 / +631.7 / +21.7
     - +24.8 / +631.5 / +24.8
   * - Hold at SS / TT / FF, worst mode (ps)
     - +35.8 / +18.6 / +6.6
     - +33.3 / +20.0 / +0.7
   * - Worst slew at SS, TT, FF (ps, limit 320)
     - 273.1, 243.6, 255.0
     - 268.6, 254.5, 267.1
   * - Worst load at SS (fF, limit 23.04)
     - 13.09
     - 13.18
   * - Clock slew (ps, limit 60)
     - 28.2
     - 26.3
   * - Insertion and skew, fe / proc at SS (own check)
     - 259.6 / 317.0 ps, 21.4 / 63.7 ps
     - 259.6 / 323.4 ps, 21.4 / 70.5 ps
   * - Placed cells, cell area
     - 51,516, 7,167.1 um2
     - 52,137, 7,235.5 um2
   * - Wire length, vias
     - 302,418 um, 522,229
     - 303,121 um, 524,763
   * - Power on the workload (SRAM share an estimate)
     - 164.6 mW
     - 164.7 mW
   * - Static IR drop, VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%

The spares add 68.4 um2 of cells (1.2% of the placed cells). Their leakage was not
measured on its own; the plan's 0.8 uW at TT is an estimate from Liberty.

The worst hold at FF moved from +6.6 to +0.7 ps, on slot 6 bank a's read address
(address_bin[0] to u_sram.u_macro/raddr_in[0]). The SRAMs' clock nets were routed
again with everything else and now arrive later: proc_clk's latest sink is slot 4
bank b's wclk at 323.4 ps, where 1.1 had 317.0. No spare flop is on those nets
(clknet_sram_19 has the SRAM as its only load, and its driver's leaf,
clknet_4_15__leaf_proc_clock, carries only SRAM clock buffers), so the change comes
from the reroute, not from the spares' load. The path ends on the typical-only SRAM
model, so the figure is an estimate, and its margin is small. Setup at SS improved by
3.1 ps.

Own checks
----------

``make own-checks`` on the spare layout passed every check: clock tree at SS and FF,
cell mix (SLVT 0.22%), outline, the spare check, the pulse check on the RTL and the
final netlist, scan shift (8 of 8 chains, 1,000 to 1,001 flops), the reset X-check on
the RTL and the netlist, and the random-start reset check (lane_lock by edge 5,
acq_done by edge 3, 100 starts). The spare check::

  type      nearest next group  worst register
  nand2     3.70 um   23.95 um  u_fe_core.u_lane_port.port_tie\[38\]$_DFF_P_ (113.05, 2.29)
  nor2      5.26 um   24.54 um  u_fe_core.u_lane_port.port_amp\[43\]$_DFF_P_ (132.54, 2.29)
  buf       5.40 um   24.41 um  u_fe_clock.u_trigger_sync.stage2$_DFF_P_ (94.23, 2.29)
  dff       4.56 um   24.11 um  u_fe_core.u_lane_port.port_data\[81\]$_DFF_P_ (52.46, 2.29)
  spare_check: PASS, 69 of 69 groups, 621 spares unused, 0 used

tests/cases/spares (3 min 46 s) failed the check on each bad input and passed two
used spares::

  group_removed: failed, as it should (group missing: r3_c5)
  input_floating: failed, as it should (input floating: spare_nand2_r2_c4/B)
  dont_touch_cleared: failed, as it should (dont_touch cleared: spare_inv_r1_c2)
  slvt_spare: failed, as it should (SLVT spare: spare_buf_r4_c7 is BUFx6f_ASAP7_75t_SL)
  spare_used: passed, as it should (619 spares unused, 2 used)

With three south-row groups' TIEHI taken (r0_c1, r0_c3, r0_c6), one register stood
33.6 um from the next TIEHI, so the bound holds with one group used up but not with
several along that edge.

DR-24's revision check on 1.2's final netlist fails, as it must before the fix::

  read 0x0001: 0x00000007
  revision_check: FAIL, LAYOUT_REVISION 0 where 1 is expected (PARAMS 0x00000007)

Views
-----

The views were built from the spare layout with the func-mode Liberty writer of the
commit before this record and copied into views/, which now holds 1.2's views;
sign-off's rebuilt check passed 8 of 8. ``make check-views-sdc`` on them passed: every
mode and corner within 0.47 ps of sign-off's slack, every endpoint within 0.861 ps.

Not done here: the release run from a clean checkout with ``--release``; the Liberty
models of shift and capture mode.
