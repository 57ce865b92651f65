r19: lane port regions through the full flow and sign-off
=========================================================

Release 2.0 left 36 of the 480 lane port registers more than 20 um from their pins,
against the plan's placement rule (Kluang-XCE design plan, section Timing budgets;
design review DR-22). Run x01 found the cause at placement and tried lane port regions
there. This run took the regions through the clock tree, routing and sign-off, on the
same rtl/ as 2.0 (LAYOUT_REVISION 2, synthesized netlist 16522494...3835), with the
same floorplan and pins. It passed. The regions restitch the scan chains, so a test
program must tell this layout from 2.0's, which the register map's rule gives to
LAYOUT_REVISION. Release 2.1 therefore raises the field to 3 and was laid out again
from synthesis in run r20. r19 is not a release, and its views were replaced by
r20's.

The run was made in a clone of main with build/ linked to an empty folder, on a
machine whose build cache was empty. ``make final NUM_CORES=12 LANE_PORT_REGIONS=1``
ran from synthesis to GDS at 960843d. The clone then moved to 87c83a8, which turns the
regions on by default. The switch leaves no trace in the stamps other than the two hook
scripts in the placement stamp, so ``make final`` there found every stamp unchanged and
ran nothing. ``make -j3 views-update NUM_CORES=3`` wrote the views (committed in
8a00b1b, replaced by r20's), and at that commit ``make signoff RECORD=1 SIGNOFF_CORES=8`` (views, own
checks and sign-off) and ``signoff run signoff/kluang_xce.toml --release -j 6`` ran side
by side in folders of their own. ``make check-views-sdc`` and ``make check-views-lib``
followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time (UTC)
     - Verdict
   * - ``make final NUM_CORES=12 LANE_PORT_REGIONS=1``
     - 960843d
     - 58 min (02:47 to 03:45)
     - exit 0, router 0 violations
   * - ``make final``
     - 87c83a8
     - under a second
     - nothing run
   * - ``make -j3 views-update NUM_CORES=3``
     - 87c83a8
     - 6 min
     - thirteen views changed against 2.0's, the lane pin table unchanged
   * - ``make signoff RECORD=1 SIGNOFF_CORES=8``
     - 8a00b1b
     - 22 min (03:52 to 04:14)
     - SIGNOFF PASS, every own check passing
   * - ``signoff run signoff/kluang_xce.toml --release -j 6``
     - 8a00b1b
     - 22 min, beside ``make signoff``
     - SIGNOFF PASS
   * - ``make check-views-sdc``, ``make check-views-lib``
     - 8a00b1b
     - not timed
     - PASS, PASS

Fix
---

flow/lane_port_stitch.tcl moves every port register below its pin after the rough
placement, so the scan stitch orders the chains with the registers where they will
end. After timing-driven global placement flow/lane_port_regions.tcl puts each register
and its input buffer into one of 32 regions, 16 rows deep along the south edge and no
wider than the lane's pins, and detailed placement keeps them there in every later
stage. Run x01 gives the cause and the placement figures.

Layout
------

Placement gave a 3_place.odb byte-equal to x01's (b1aa6f27...). Global routing ended
without overflow (19.1% of M2 to M7 used, 393,866 um). Detailed routing went 19098,
3311, 2742, 144, 11, 1, 1, 0 violations in 24 minutes at 12 threads, 21.6 GB at its
peak. The hold repair after global routing inserted 483 buffers (602 in r18's log of
2.0). Stage
times: synthesis 1 min, floorplan 2, placement 8, clock tree and its repair 15, global
route 5, detailed route 24, final 3.

.. image:: r19-layout.png

The port registers are the blue band along the south edge, broken between lanes.

::

  lane_register_distance: PASS, 0 of 480 beyond 20 um, median 4.61 um, worst 9.75 um (lane_data[0], ...)

Sign-off
--------

::

  SIGNOFF PASS kluang_xce: 29 passed; not applicable: frozen, antenna, levels, faults, record   (make signoff)
  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 1 s
  PASS  slack        66 of 66 items passed, 272 s
  PASS  drc          3 of 3 items passed, 1132 s
  PASS  record       18 of 18 items passed, 0 s
  figures: ... cell_area_um2=7265.3 wire_length_um=3.0901e+05 power_mw=164.63
    setup_slack_ns=0.050901 hold_slack_ns=0.003622 timed_endpoints=51351

Both runs gave the same figures. [frozen] does not apply: every cell and mask is new.
The own checks ran again at 3252034, which adds the lane register distance check to
them, and all passed, that one included.
The bench ran with the testbench of 8a00b1b, whose config_arm run judges the arm on the
bound edge and the arms after ``host_ack`` (tb/README.rst). Every own check passed:
clock tree at SS and FF, cell mix, outline, spare check, revision (PARAMS 0x00000207
on the final netlist), pulse check on the RTL and the final netlist, scan shift (8 of
8 chains, 1,001 to 1,002 flops), reset X-check on the RTL and the netlist, and 100
random starts. Against release 2.0 (r17):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r17)
     - r19
   * - Lane port registers beyond 20 um, worst
     - 36 of 480, 87.48 um
     - 0 of 480, 9.75 um
   * - Setup at SS, func / shift / capture (ps)
     - +6.8 / +650.4 / +6.8
     - +50.9 / +608.9 / +50.9
   * - Setup at TT, FF, func (ps)
     - 
     - +149.5, +190.3 (both on ``lane_data[137]``)
   * - Hold at SS / TT / FF, every mode (ps)
     - +34.8 / +19.9 / +7.5
     - +29.3 / +16.0 / +3.6
   * - Worst slew, load (any corner)
     - 295.5 ps at FF, 16.3 fF at FF
     - 255.9 ps at SS, 13.8 fF at FF (limits 320 ps, 23.0 fF)
   * - Insertion fe / proc at SS (ps)
     - 258.8 / 301.3
     - 260.4 / 302.5
   * - Skew fe / proc at SS, at FF (ps)
     - 19.6 / 49.9, 16.3 / 44.6
     - 22.0 / 51.2, 18.4 / 42.8
   * - Clock slew at TT (ps)
     - 34.6
     - 25.9
   * - Static IR drop VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%
   * - Standard cells, of them spares
     - 52,944, 621 (none used)
     - 52,574, 621 (none used)
   * - Cell area, wire length
     - 7,299.9 um2, 307,358 um
     - 7,265.3 um2, 309,005 um
   * - SLVT share
     - 0.22% (119 cells)
     - 0.18% (93 cells)
   * - Starting utilization
     - 50.35%
     - 50.35%
   * - Spare reach, worst, any one group used up
     - 24.76 um (inverter)
     - 28.73 um (tie-high, for ``port_data[1]`` at the south-west corner)
   * - Power on the workload
     - 164.8 mW
     - 164.6 mW (SRAM share an estimate)

The worst setup path is inside proc, the edge FIFO's read-data select
(``u_edge_fifo.read_pointer[4]`` to ``u_edge_fifo.rd_data[69]``), at +50.9 ps in func
and capture at SS. It was the worst proc_clk path at placement in x01 as well. The lane
inputs no longer limit setup: at TT and FF the worst path is ``lane_data[137]`` into
its port register.

The worst hold is +3.6 ps at FF in shift mode, from ``scan_in[3]`` through one HB4xp67
to the first flop of chain 3 (``u_proc_core.g_slot[0].u_bank_a.older_word[9]``). In
func and capture the worst hold is +9.8 ps at FF inside proc's bin distribution, and no
worst path touches an SRAM, so none of these figures is an estimate.

Moving the port registers to the south edge moved the spare check's worst register
too. ``port_data[1]`` stands in the south-west corner at (4.02, 3.38) um, and with its
nearest group used up the next tie-high is 28.73 um away, within the 30 um bound.

Checksums: views GDS b29f0bd2...34fd, final netlist dc471095...571e, SPEF at SS, TT
and FF a59f7aae...7992, synthesized netlist 16522494...3835 (equal to 2.0's).

Hand-off views
--------------

``make check-views-sdc`` passed in every mode and corner::

  check_views: shift SS: 34210 sign-off endpoints, 0 untimed, 0 more, 0 off by more than 1.0 ps (widest 0.922 ps)
  check_views: shift FF: 34210 sign-off endpoints, 0 untimed, 0 more, 0 off by more than 1.0 ps (widest 0.823 ps)
  check_views: PASS, every mode and corner within 1.0 ps of sign-off

``make check-views-lib`` passed as well::

  check_lib: PASS, every model's port slack within 1.0 ps of the flat layout, and the flat layout's within 1.0 ps of sign-off's

On 2.0 both missed in shift mode at SS (614 port paths, up to 1.194 ps). The cause was
not changed. Each corner's at_mean_arrival still picks its own reference pin and the
view names one pin for all corners, and on this layout that pin is close enough to
every corner's mean. The same miss can come back with another layout.

Not done or unchecked
---------------------

* The deck ran on 50 of the die's 247 windows a draw. Two more draws, ``signoff run
  --only drc --seed 2`` and ``--seed 3``, passed (45,114 and 43,219 markers of the
  unjudged stock rules); their overlap was not counted.
* The spare bound with several south groups used, measured on 2.0 in r18 (33.53 to
  42.07 um with three south tie-highs taken), was not measured here, where the port
  registers stand closer to the south edge.
* ``make ci`` was not run on this layout; it runs no stage past placement.
