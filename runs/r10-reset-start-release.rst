r10: power-on reset from random starts on release 1.0.1
======================================================

``scripts/reset_start.sh`` ran on the final netlist of release 1.0.1 (``6_final.v``,
sha256 b2ad173e...c27, the layout built from commit f3179ca in a clean checkout with
an empty build folder), 100 random starts, before the gate reset of the fe and proc
clock controllers (design review DR-21) was written. The bound is the plan's five
cycles of the domain's clock port after the reset port falls.

::

  fe edges held back by the gate, starts x edges: 47 x 0, 23 x 1, 14 x 2, 16 x 3
  proc edges held back by the gate, starts x edges: 49 x 0, 29 x 1, 11 x 2, 11 x 3
  host edges held back by the gate, starts x edges: 100 x 0
  latest edge to hold the reset value: lane_lock 8, acq_done 6, host_ack 3, host_rdata 2
  starts late: lane_lock 25, acq_done 1, host_ack 0, host_rdata 0
  reset_start: FAIL, 25 of 100 starts late (starts 1 2 11 14 21 25 29 31 41 43 49 52 59 62 65 69 71 72 76 79 ...)
  FAIL: start 11: lane_lock is 0x62 after fe_clk edge 5, at its reset value from edge 8 (bound 5)
  FAIL: start 69: acq_done is 0x1 after proc_clk edge 5, at its reset value from edge 6 (bound 5)

In 16 starts the fe controller held back three edges, and in 11 the proc controller,
which fits the one start in eight expected from its three unreset flops. The host
switch, reset since r09, held back none. The same check passed all 100 starts on the
synthesized netlist of the RTL with ``eco/dr21_controller_reset.patch``, whose latest
edges were 5, 3, 3 and 2.

The check was first run against the three-cycle bound that the plan gave then, and
lane_lock missed it on every netlist, the patched one included: its reset path is
five fe_clk edges long in every reset. The plan was corrected to five cycles (design
review DR-23) before the figures above were taken; at three cycles the release
netlist had 84 starts late (lane_lock 80, acq_done 21).
