r20: release 2.1, lane port registers below their pins
=======================================================

Release 2.0 left 36 of the 480 lane port registers more than 20 um from their pins,
against the plan's placement rule (Kluang-XCE design plan, section Timing budgets;
design review DR-22). Run x01 found the cause and tried lane port regions at
placement, and run r19 took them through sign-off on 2.0's rtl/. The regions restitch
the scan chains, so a test program must tell the new layout from 2.0's, and the
register map's rule gives that to LAYOUT_REVISION. Release 2.1 is therefore a new
layout of rtl/ at 89851e3, which raises LAYOUT_REVISION to 3 (PARAMS 0x00000307) and
changes nothing else, with the lane port regions on by default.

The run was made in a clean clone of main at 89851e3 with build/ linked to an empty
folder. ``make final NUM_CORES=12`` ran from synthesis to GDS, ``make -j4 views-update
NUM_CORES=3`` wrote the views, and ``make signoff RECORD=1 SIGNOFF_CORES=8`` and
``signoff run signoff/kluang_xce.toml --release -j 6`` ran side by side. The first
sign-off found one hold miss, which a new ECO stage mends (below). The clone then moved
to the ECO's commit (86a06d8), ``make final`` ran the final stage again, and the views
were written again (committed in b889473). At that commit, which changes no stage input
(``make final`` ran nothing), both sign-off runs were made again,
followed by ``make check-views-sdc``, ``make check-views-lib`` and two more DRC draws.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC)
     - Verdict
   * - ``make final NUM_CORES=12``
     - 89851e3
     - 60 min (04:20 to 05:20)
     - exit 0, router 0 violations
   * - ``make -j4 views-update NUM_CORES=3``
     - 89851e3
     - 7 min
     - thirteen views changed against 2.0's, the lane pin table unchanged
   * - ``make signoff RECORD=1``, ``--release``
     - ce3a875
     - stopped after 12 min
     - [slack] FAIL, 63 of 66 items: hold at FF, 1 endpoint
   * - ``make final``
     - 86a06d8
     - 3 min
     - final stage only, with the hold ECO
   * - ``make -j4 views-update NUM_CORES=3``
     - 86a06d8
     - 5 min
     - LEF and the three SDC views changed, the models not
   * - ``make signoff RECORD=1 SIGNOFF_CORES=8``
     - b889473
     - 21 min (05:53 to 06:14)
     - SIGNOFF PASS, every own check passing
   * - ``signoff run signoff/kluang_xce.toml --release -j 6``
     - b889473
     - beside ``make signoff``
     - SIGNOFF PASS

Layout
------

Synthesis gave a new netlist (aa7b277d...94f2), since the revision is a constant in
the host registers. Global routing ended without overflow (19.0% of M2 to M7 used,
391,673 um). Detailed routing went 19734, 3397, 2836, 141, 15, 0 violations in 22
minutes at 12 threads, 21.6 GB at its peak. The hold repair after global routing
inserted 544 buffers. Stage times: synthesis 1 min, floorplan 2, placement 10, clock
tree and its repair 13, global route 4, detailed route 24, final 3.

::

  lane_register_distance: PASS, 0 of 480 beyond 20 um, median 4.62 um, worst 10.02 um (lane_data[0], ...)

.. image:: r20-layout.png

The port registers are the blue band along the south edge, broken between lanes.

Hold ECO
--------

The first sign-off failed [slack] on one endpoint, the same in all three modes::

  fail hold/func/FF: -0.001844 ns (at least 0), u_proc_core.g_slot[6].u_bank_b.address_read$_SDFF_PN0_/QN
    to u_proc_core.g_slot[6].u_bank_b.u_sram.u_macro/ren_in; 1 of 17007 endpoints miss, by 0.001844 ns in all

The path is the flop and one INVx1, 69.1 ps at FF, and the SRAM's rclk arrives 20.2 ps
after the flop's clock, against the SRAM's 55 ps hold time (the typical-only view with
its 10% derate, so the figure is an estimate). The flow's hold repair runs after
global routing on estimated parasitics with a 15 ps margin (flow/config.mk), and on
the routed wires this path came out 1.8 ps short. On r19 the worst hold on an SRAM
input at FF was +11.1 ps.

flow/hold_eco.tcl is a new stage between the flow's fill and its final report. It
gives each listed cell its RVT twin, whose footprint and pins equal the LVT cell's
(the kit's LEFs differ only in the threshold-voltage layers), so placement and routing
stay as they are. Here it swaps the inverter and the launching flop. Timed in a copy of
sign-off's own session before the change, the swap gave +13.7 ps on ren_in at FF, +19.4
ps of hold on the flop's D, and at least 620 ps of setup at SS on every path through
the two cells. The stage stops if a listed cell is missing or has another master, and
did so once: the first try named the flop without the escaped brackets that the
database holds, and the stage stopped before writing.

Sign-off
--------

::

  SIGNOFF PASS kluang_xce: 29 passed; not applicable: frozen, antenna, levels, faults, record   (make signoff)
  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed
  PASS  slack        66 of 66 items passed, 504 s
  figures: ... synth_cells=46010 cell_area_um2=7248.3 wire_length_um=3.0724e+05
    power_mw=164.63 setup_slack_ns=0.059386 hold_slack_ns=0.003834 timed_endpoints=51351

Both runs gave the same figures. [frozen] does not apply: every cell and mask is new.
Every own check passed: clock tree at SS and FF, cell mix, outline, spare check,
revision (PARAMS 0x00000307 on the final netlist), lane register distance, pulse check
on the RTL and the final netlist, scan shift (8 of 8 chains, 1,001 to 1,002 flops),
reset X-check on the RTL and the netlist, and 100 random starts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r17)
     - r19
     - 2.1 (r20)
   * - Lane port registers beyond 20 um, worst
     - 36 of 480, 87.48 um
     - 0 of 480, 9.75 um
     - 0 of 480, 10.02 um
   * - Setup at SS, func / shift / capture (ps)
     - +6.8 / +650.4 / +6.8
     - +50.9 / +608.9 / +50.9
     - +59.4 / +631.0 / +59.4
   * - Hold at SS / TT / FF, every mode (ps)
     - +34.8 / +19.9 / +7.5
     - +29.3 / +16.0 / +3.6
     - +26.7 / +18.4 / +3.8
   * - Worst slew, load (any corner)
     - 295.5 ps, 16.3 fF, at FF
     - 255.9 ps at SS, 13.8 fF at FF
     - 275.0 ps, 15.2 fF, at FF
   * - Insertion fe / proc at SS (ps)
     - 258.8 / 301.3
     - 260.4 / 302.5
     - 260.5 / 302.2
   * - Skew fe / proc at SS, at FF (ps)
     - 19.6 / 49.9, 16.3 / 44.6
     - 22.0 / 51.2, 18.4 / 42.8
     - 22.8 / 48.1, 21.2 / 43.3
   * - Clock slew at TT (ps)
     - 34.6
     - 25.9
     - 29.8
   * - Static IR drop VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%
     - 1.64% / 1.53%
   * - Synthesized cells; standard cells, of them spares
     - 46,152; 52,944, 621
     - 46,152; 52,574, 621
     - 46,010; 52,490, 621
   * - Cell area, wire length
     - 7,299.9 um2, 307,358 um
     - 7,265.3 um2, 309,005 um
     - 7,248.3 um2, 307,236 um
   * - SLVT share
     - 0.22% (119 cells)
     - 0.18% (93 cells)
     - 0.23% (121 cells)
   * - Starting utilization
     - 50.35%
     - 50.35%
     - 50.22%
   * - Spare reach, worst, any one group used up
     - 24.76 um (inverter)
     - 28.73 um (tie-high)
     - 28.78 um (tie-high)
   * - Power on the workload (mW, SRAM share an estimate)
     - 164.8
     - 164.6
     - 164.6

The worst setup path at SS is the lane input ``lane_data[48]`` into its port register,
+59.4 ps in func and capture. The register is beside its pin, but the hold repair put
a BUFx2 and an HB4xp67 on the input, 148 ps of the 185 ps from pin to register, like
2.0's worst path. At TT and FF the worst setup path is ``lane_data[158]``. The worst
hold is +3.8 ps at FF in shift mode, from ``scan_in[0]`` to the first flop of chain 0
(``u_proc_core.g_slot[0].u_distribution.bank_bin[0]``). In func and capture it is
+10.2 ps at FF inside slot 5's bank B. None of these paths touches an SRAM.

The spare check's worst register is a port register again, ``port_data[9]`` at (4.51,
2.83) um in the south-west corner, whose next tie-high with its nearest group used up
is 28.78 um away.
With three tie-highs of the south row put to use (tests/cases/spare_reach) the bound
no longer holds, as on 2.0 (33.53 to 42.07 um in r18): 34.45 um for columns 0, 2 and
4, 33.45 um for 1, 3 and 6, and 41.26 um for 4, 5 and 6.

Checksums: views GDS e17136f0...921c, final netlist a718a712...3528, SPEF at SS, TT and FF ec14fac3...35f9,
synthesized netlist aa7b277d...94f2.

Hand-off views
--------------

``make check-views-lib`` found every timing model within 0.24 ps of a flat timing of
the layout on every port. Both it and ``make check-views-sdc`` fail in shift mode at SS
and FF, where the flat timing through the SDC views is off sign-off's::

  check_views: shift SS: 34210 sign-off endpoints, 0 untimed, 0 more, 1170 off by more than 1.0 ps (widest 4.590 ps)
  check_views: shift FF: 34210 sign-off endpoints, 0 untimed, 0 more, 1165 off by more than 1.0 ps (widest 2.257 ps)
  check_lib: shift SS: flat layout against sign-off: worst slack and 100 output checks within 4.590 ps, 1004 input paths, 602 apart by more than 1.0 ps

Every endpoint off is on a port path. At SS they are 564 input setup, 506 input hold
and 100 output checks. Setup keeps more than 4.8 ns of slack on all of them. On input
hold the view is optimistic at SS, by up to 4.59 ps (``acq_stop``: sign-off +26.7 ps,
view +31.3 ps), and pessimistic at FF, by up to 1.30 ps (``scan_in[0]``: sign-off +3.8
ps, view +2.5 ps). Every other mode and corner came within 0.86 ps on every endpoint.

The cause is 2.0's (r17 record). Sign-off picks at_mean_arrival's reference pin per
corner, while a view names one pin for all three corners, the one nearest the mean at
every corner. For scan_clk in shift mode the best pin on this layout
(``u_proc_core.g_slot[4].u_bank_a.older_word[9]``) is 2.55 ps from the mean at one
corner, against 1.01 ps on 2.0 and less than that on r19, where both checks passed. No
fix was made in this run.

``make test-own-checks`` on this layout passed: every own check failed on its bad
inputs (clock tree, pulse, scan, reset, cell mix, spare and lane register distance
cases).

A second clean clone, at b2e3632 with an empty build folder, ran ``make final
NUM_CORES=12`` (06:42 to 07:45 UTC, the hold ECO applying its list as here) and ``make
-j4 views NUM_CORES=3``. Its synthesized netlist, placement, views GDS, final netlist and
SPEF are byte-equal to this run's, and its fourteen views equal the committed ones. No
sign-off was run on it.

``make ci`` from a clean clone of b889473, with an empty HOME and build folder, passed
its 23 steps in 779 s; it runs no layout stage past placement.

Not done or unchecked
---------------------

* The deck ran on 50 of the die's 247 windows a draw. Two more draws, ``signoff run
  --only drc --seed 2`` and ``--seed 3``, passed (45,060 and 44,224 markers of the
  unjudged stock rules); their overlap was not counted.
* The hold ECO list holds the cells of this layout. A flow change that moves or renames
  them stops the stage, and the list must then be made again from that layout's
  sign-off.
