r17: release 2.0, a new layout of rtl/
======================================

Two faults at reset boundaries needed RTL changes (design review DR-25 and DR-26), and
the block was laid out, so release 2.0 is a new layout of rtl/ rather than another ECO.
rtl/ now holds the two patches that releases 1.1 to 1.3 carried (DR-21, DR-24) and the
two mends, and LAYOUT_REVISION is 2 (PARAMS 0x00000207), as the register map's rule
asks of a new layout that changes the logic.

The run started from an empty build folder in the working checkout: ``make final`` at
NUM_CORES 12 on 9db484a (RTL) with the flow of cf680dd, then ``make views``, ``make
views-update`` (committed in 8a3b701), ``make signoff RECORD=1`` (views, own checks and
``signoff run signoff/kluang_xce.toml -j 8 --record``), ``make check-views-sdc`` and
``make check-views-lib``. No flow input changed between the stages.

Causes and fixes
----------------

DR-25. CONFIG_READY, which gates every arm, was set by proc's own configuration load
alone, and the host starts the fe and proc loads independently. After a host reset
with fe_clk stopped just after the release, proc's load completed and a held arm was
accepted 38 to 43 ns later while fe still held the old victim and slots; when fe_clk
ran again, edges of the old configuration were accumulated. The host domain now keeps
a flop that says fe holds its configuration (loaded since fe's reset, no write since,
no load under way), which falls at the edge that writes fe's copy. proc synchronizes
it, and CONFIG_READY is proc's copy and that level together. Holding back proc's load
instead would have stalled proc register reads behind a stopped fe_clk.

DR-26. The status crossing wrote its snapshot whenever its request was seen and no
answer was up, and an fe reset clears the answer, so the snapshot was written again at
every fe_clk edge of the reset while the host could be taking it. The request crossing
had the same pattern through a re-issued request after a proc reset. Both now keep an
answer given before the destination's reset, with its word, until the host withdraws
the request, and the snapshot is not written in reset.

New tests, each failing on 1.3's sources and passing on rtl/:

.. list-table::
   :header-rows: 1

   * - Test
     - 1.3's sources
     - rtl/ at 9db484a
   * - bench ``+test=stopped_fe``
     - BENCH FAIL, 15 errors ("arm accepted at 2309.7 ns with fe_clk stopped",
       "EDGE_COUNT 34, expected 30")
     - BENCH PASS
   * - tb/unit/host/crossing_reset_tb.v (1,152 reads)
     - 263 errors, 233 at the status crossing, 30 at the request crossing
     - pass
   * - tb/unit/proc/proc_core_tb.v, CONFIG_READY's fe part held low
     - not built (no such port)
     - pass; its fault run with the gate forced open fails

Layout
------

flow/spare_groups.tcl placed the 69 spare groups at the end of the clock tree stage,
with every other cell locked, so they were routed with the rest::

  spares: 69 groups
  spares: 621 cells placed at their grid points
  Placement Analysis: total displacement 366.7 u, max displacement 3.7 u

Global routing had no overflow (19.0% of M2 to M7 used, 391,929 um). Detailed routing
went 18694, 3330, 2636, 112, 3, 3, 0 violations in 53 minutes at 12 threads, 22.3 GB at
its peak. Stage times: synthesis 1 min, floorplan 2, placement 11, clock tree and its
repair 25, global route 10, detailed route 53, final 4; about 1 h 55 min in all.

.. image:: r17-layout.png

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    17 of 17 items passed
  PASS  slack        66 of 66 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS kluang_xce: 29 passed; not applicable: frozen, antenna, levels, faults, record
  figures: ... placed_cells=52944 cell_area_um2=7299.9 wire_length_um=3.0736e+05
    power_mw=164.84 setup_slack_ns=0.006763 hold_slack_ns=0.007519

[frozen] does not apply: every cell and mask is new. Every own check passed (clock
tree at SS and FF, cell mix, outline, spare check, revision, pulse check on the RTL
and the final netlist, scan shift, reset X-check on the RTL and the netlist, random
starts). Against release 1.3 (r16):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (r16)
     - 2.0 (r17)
   * - Setup at SS, func / shift / capture (ps)
     - +24.8 / +631.5 / +24.8
     - +6.8 / +650.4 / +6.8
   * - Hold at SS / TT / FF (ps)
     - +33.3 / +20.0 / +0.7
     - +34.8 / +19.9 / +7.5
   * - Worst slew, load (any corner)
     - 268.6 ps, 13.2 fF at SS
     - 295.5 ps at FF, 16.3 fF at FF (limits 320 ps, 23.0 fF)
   * - Insertion fe / proc at SS (ps)
     - 259.6 / 323.4
     - 258.8 / 301.3
   * - Skew fe / proc at SS, at FF (ps)
     - 21.4 / 70.5, 17.5 / 64.2
     - 19.6 / 49.9, 16.3 / 44.6
   * - Clock slew at TT (ps)
     - 26.3
     - 34.6
   * - Static IR drop VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%
   * - Standard cells, of them spares
     - 52,137, 621 (1 used)
     - 52,944, 621 (none used)
   * - Cell area, wire length
     - 7,235.5 um2, 303,140 um
     - 7,299.9 um2, 307,358 um
   * - SLVT share
     - 0.22%
     - 0.22% (119 cells)
   * - Starting utilization
     - 50.15%
     - 50.35%
   * - Spare reach, worst, any one group used up
     - 29.13 um (inverter)
     - 24.76 um (inverter)
   * - Power on the workload
     - 164.7 mW
     - 164.8 mW (SRAM share an estimate)

The worst setup path is the lane input lane_data[213] into its port register, at
+6.8 ps in func and capture at SS. The register stands 3.0 um from its pin, but hold
repair put two HB4xp67 delay cells on the input (105.7 and 103.2 ps at SS) around the
port buffer, so the path spends its budget on hold margin::

  0.6120    0.8602 v input external delay
  0.1057    0.9689 v hold6143/Y (HB4xp67_ASAP7_75t_R)
  0.0294    0.9983 v input1269/Y (BUFx2_ASAP7_75t_L)
  0.1032    1.1015 v hold6144/Y (HB4xp67_ASAP7_75t_R)
  ...
            0.0068   slack (MET)

36 of the 480 lane input registers stand more than 20 um from their pins, up to
87.5 um (lane_edge[0]); every one meets setup (DR-22 stays open). The worst hold is
+7.5 ps at FF in shift mode, on the host reset notice's first synchronizer stage, and
+10.2 ps in func at FF, inside fe. Neither path touches an SRAM, so neither is an
estimate.

Checksums: views GDS 72aaf791...acc4, final netlist 7f45105a...b941, SPEF at SS
feab6b2a...e9e1, synthesized netlist 16522494...3835.

Hand-off views
--------------

``make check-views-lib`` passed its model half: every model within 0.24 ps of a flat
timing of the layout on every port. Both it and ``make check-views-sdc`` fail in shift
mode at SS::

  check_views: shift SS: 34210 sign-off endpoints, 0 untimed, 0 more, 614 off by more than 1.0 ps (widest 1.194 ps)
  check_views: shift SS:   max setup u_host.state[6]$_DFF_P_/D sign-off 5053.270 ps, view 5052.076 ps
  check_lib: shift SS: flat layout against sign-off: worst slack and 100 output checks within 1.193 ps, 1001 input paths, 50 apart by more than 1.0 ps

Every mode and corner's worst slack agrees within 0.54 ps, and the 614 paths are port
paths with more than 4.8 ns of slack. Sign-off times each corner in a session of its
own, so at_mean_arrival picks the register nearest the mean scan_clk arrival at that
corner alone, a different pin at each of SS, TT and FF (in shift mode at SS
u_proc_core.g_slot[6].u_bank_a.address_bin[5]/CLK). The view is one SDC for all three
corners and names the one pin nearest the mean at every corner,
u_proc_core.g_slot[5].u_bank_b.result_word[7]/CLK, 1.01 ps from it on this layout
(0.57 ps on r16's). A try that chose the pin whose distance from the mean varied least
over the corners and moved the port delays by that distance, taken as the midpoint of
early and late arrival, made shift mode worse (1.291 ps at SS, 1.060 ps at FF) and was
taken back. A fix would have to allow for the late arrival (input setup, output hold)
and the early one (input hold, output setup) at each corner's own pin. It was not
made in this run, and the views are those that sign-off's rebuilt check passed.

Not done or unchecked
---------------------

* ``make ci`` from a clean clone of 096defa, with an empty HOME and build folder, passed
  its 21 steps in 1,521 s; it runs no layout stage past placement.
* ``make test-own-checks`` on r17's layout passed: every own check failed on its bad
  inputs (clock tree, pulse, scan, reset, cell mix and spare cases).

* The deck runs on 50 of the die's 247 windows a draw. Two more draws, ``signoff run
  --only drc --seed 2`` and ``--seed 3``, passed as well (44,207 and 43,473 markers of
  the unjudged stock rules); their overlap was not counted.
* The release run from a clean checkout with ``--release`` was not made in this
  session. The build folder here was empty at the start, but it was the working
  checkout.
* The fault of DR-25 was reported at AGGRESSORS 4 as well; the bench is built only at 7.
* Arms raised in the first host_clk cycles of a configuration write are accepted with
  the old configuration; the register map now says so (a write during an acquisition),
  and the bench does not exercise that window.
