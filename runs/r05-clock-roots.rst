r05: clock roots at the pins, no inferred clock gates
=====================================================

Build lead-b from commit 64c9162 without two of its changes (the controllers'
register buffer and one buffer per SRAM clock pin, which came from this run), through
the clock tree at 6 threads.

The tree of r04 was balanced but deep: 521 ps at SS in fe and 575 ps in proc against
350. The fe path showed where the time went: the port's BUFx2 driver into 23 fF of wire
to a controller that the placer had put on the west edge (97 ps), two buffers that the
tree builder put ahead of the controller (84 ps), ICG and OR2x2 (123 ps), the tree down
to one of 31 inferred clock gates (170 ps) and the tree below it (80 ps). For this run
synthesis inferred no clock gates, the OR became OR2x6, each controller's gates and OR
were fixed beside its clock pin after the first global placement (flow/clock_roots.tcl),
the tree was built from the controllers' outputs only (CTS_ARGS with -clk_nets), and
each SRAM got one buffer of the leaf cell fed from the leaf buffer's input net.

Synthesis gave 45,786 cells (9,723 um2 with the SRAMs). After the tree and repair the
design holds 49,171 cells without taps: 8,006 scan flops, 3,104 buffers, 1,856 HB delay
cells and 122 SLVT cells, 6,922 um2.

Clock tree, scripts/clock_tree.tcl on 4_cts.odb, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - Insertion delay (ps)
     - Skew (ps)
     - Latest sink
   * - fe_clk, SS
     - 316.3
     - 25.0
     - edge FIFO register
   * - proc_clk, SS
     - 382.2 (missed)
     - 52.8
     - bank 0 A SRAM rclk
   * - fe_clk, FF
     - 182.4
     - 18.7
     - edge FIFO register
   * - proc_clk, FF
     - 229.9
     - 43.5
     - bank 0 A SRAM rclk

Two causes remain in proc. Its port net still loads 27 fF (the ICG and the
controller's twelve registers, spread around it), which costs 96 ps in the port's BUFx2
driver. The SRAM buffer drives both clock pins (51 fF) and arrives 30 ps after the
flops. The next run gives the controller's registers a buffer of their own beside the
gates, and each SRAM pin a buffer of its own.

Timing per mode with propagated clocks (scripts/mode_timing.tcl, one corner per
session):

.. code-block:: text

   func     fe_clk    slow  setup WNS     22.0 ps  failing endpoints 0
   func     proc_clk  slow  setup WNS     84.4 ps  failing endpoints 0
   func     fe_clk    fast  hold  WNS      3.8 ps  failing endpoints 0
   func     proc_clk  fast  hold  WNS      5.0 ps  failing endpoints 0
   shift    scan_clk  slow  hold  WNS     -7.5 ps  failing endpoints 6
   shift    scan_clk  fast  hold  WNS     -6.2 ps  failing endpoints 6

Setup and hold hold in func and capture at both corners. The six shift misses are lane
port registers whose D input is timed against the lane ports' scan_clk budget (min 0 at
scan_clk's mean arrival), which the flow SDC did not carry, so the flow's hold repair
never saw them. The flow SDC now carries the test modes' scan_clk budgets on the lane,
acquisition and host ports.

Not done in this run: routing and every later stage. The r04 hold discrepancy (-12.5 ps
by the project's script against -2.4 ps in the flow) came from reading both corners in
one session, which the scripts no longer do.
