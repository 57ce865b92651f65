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

The tree itself misses both clock targets. OpenSTA's report_clock_latency on
4_cts.odb with func.sdc, propagated clocks and placement parasitics at SS:

.. code-block:: text

   fe_clk   rise  min 240.38 (u_fe_status.status_data[5])  max 520.77 (u_edge_fifo.memory[7][11])  skew 280.39
   proc_clk rise  min 250.53 (u_proc_core.u_control.remaining[8])  max 574.89 (g_slot[6].u_bank_a SRAM rclk)  skew 324.36

Insertion delay reaches 521 and 575 ps against 350, and skew 280 and 324 ps against
80. The longest branches are those behind the 31 clock gates and the SRAM pins hung on
leaves, which add a leaf buffer's delay after a full-depth branch. This is the first
thing to change in the next tree: build the gated branches into the balance, and give
the SRAM pins a branch of their own depth instead of a leaf.

Correction, from a later reading of the same database: the minimum latencies above come
from the fast corner, since both corners were loaded in that session. Read one corner at
a time by scripts/clock_tree.tcl (late arrivals at SS, placement parasitics), the tree
is balanced but deep:

.. code-block:: text

   fe_clk   slow  sinks  3658  insertion  520.8 ps (limit 350)  earliest  496.3  skew   24.5 ps (limit 80)  MISSED
   proc_clk slow  sinks  4201  insertion  574.9 ps (limit 350)  earliest  485.7  skew   89.2 ps (limit 80)  MISSED

So insertion delay is the main miss. Skew misses only in proc, where the SRAM clock
pins, hung on leaves, arrive last. The fe path to a flop behind an inferred gate shows
where the time goes: 97 ps at the port (its BUFx2 driver into 23 fF of wire to the
controller, which the placer had put on the west edge), 84 ps in two buffers the tree
builder added ahead of the controller, 123 ps in the ICG and the OR2x2, 170 ps of tree
to the inferred gate and 80 ps below it.

Not done in this run: the project's own insertion delay and skew script (this figure
is OpenSTA's report, read by hand), routing and every later stage. Next: count the failing hold
endpoints by kind on 4_1_tree.odb and 4_cts.odb, and repair against each mode's
SDC.
