r04: clock tree with the HB delay cells freed
=============================================

The same placed database as r02 and r03 (commit a9f8d00), with the tree hooks of
commit 360b7ab: HB delay cells freed for the repair
after the tree, 5 ps of hold margin, a buffer cap of 30%. The stage took 7.3 minutes
at 6 threads.

.. code-block:: text

   [INFO RSZ-0046] Found 2846 endpoints with hold violations.
       final |       0 |      11 |            0 |    +3.1% |  -2.388 | -20.545 | u_fe_core.u_lane_port.port_tie[42]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After the tree the design holds 47,713 cells without taps: 8,006 scan flops, 3,242
HB delay cells, 3,211 buffers and 138 SLVT cells (0.3%). Timing by mode with
propagated clocks and placement parasitics (scripts/mode_timing.tcl, PROPAGATED=1):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS, fe / proc
     - Hold at FF, fe / proc / scan
   * - func
     - 22.3 / 10.3
     - -12.5 (414 endpoints) / 4.5 / no path
   * - shift
     - 714.7 / 709.6
     - 11.9 / 12.1 / -10.8 (16 endpoints)
   * - capture
     - 22.3 / 10.3
     - -12.5 (414 endpoints) / 4.5 / 5.2

Setup holds in every mode after the tree. Hold at FF still fails on 414 fe_clk
endpoints, which the flow's repair, working from the flow SDC, saw at no worse than
-2.4 ps. The difference is not explained yet: the flow SDC and func.sdc share their
clocks and budgets, so the first suspect is the port registers' input paths, whose
reference pin follows the tree. Sixteen shift-mode SI endpoints also fail hold at FF.

Not done in this run: insertion delay and skew per domain (the project's script is
still to be written), routing and every later stage. Next: count the failing hold
endpoints by kind on 4_1_tree.odb and 4_cts.odb, and repair against each mode's
SDC.
