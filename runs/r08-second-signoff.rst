r08: second whole layout and sign-off run
=========================================

Commit 2d78406 (flow), with the Makefile's stamp fix of the same day; RTL as frozen at
64c9162, synthesis reused from r06 (same stamp). ``make signoff RECORD=1`` from the
floorplan on, 8 threads; signoff with ``-j 8`` beside the project's own checks.

What changed from r06, each for a miss of r06:

* Power grid (flow/pdn.tcl): M5, M6, M7, M8 and M9 straps, each joined only to its
  neighbours (M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um; SRAM straps joined to M6).
  r06's M5-to-M8 via stacks left 1.6 um M6 pads (180 M6.W.2) and V7 cuts without M7
  enclosure (24 V7.M7.EN.1). The floorplan's widest M6 shape is now 288 nm.
* Scan clock balance (flow/scan_clock_balance.tcl, from cts_post.tcl): in r06 the
  shift-mode port budgets counted from a scan_clk mean that the proc registers pulled
  early, and lane_tie[3] missed hold by 11.5 ps. Flow log, slow corner:
  ``before: fe_clk 368.0 ps, proc_clk 356.3 ps, host_clk 297.0 ps``;
  ``after: fe_clk 367.7 ps, proc_clk 382.9 ps, host_clk 372.7 ps`` (1 buffer ahead of
  the proc scan gate, 3 ahead of the host scan gate).
* HOLD_SLACK_MARGIN 15 ps (was 5): r06 missed 9 ps at the SRAM read addresses at FF.
  After global routing the flow's repair ended at +15.0 ps (724 hold buffers).
* Controller register clock buffers BUFx12f (was BUFx4).

Flow figures: 46,539 placed cells before the tree (utilization 50.7%); global route
without overflow (M2 36.2%, M6 6.4%, M7 0.8% of resources); detailed route clean.

Sign-off (``SIGNOFF FAIL``: 22 passed; failed gatesim, ir, drc, electrical, record;
open slack, clocks):

.. list-table::
   :header-rows: 1

   * - Check
     - r06
     - r08
   * - setup, SS (func / shift / capture)
     - +35.4 / +630.7 / +35.4 ps
     - +38.8 / +627.5 / +38.8 ps
   * - hold, worst
     - -11.5 ps (shift SS), -9.0 ps (FF)
     - -0.98 ps, one endpoint (capture FF, host_addr[3]); shift SS +20.4 ps
   * - drc
     - 180 M6.W.2, 24 V7.M7.EN.1
     - none of either; the check fails only on the two pending rows that no longer match
   * - clocks slew at TT
     - 74.3 ps
     - 72.3 ps (limit 60), 10 proc controller registers
   * - electrical
     - pass
     - 4 pins of placement buffers at 323.5 ps (limit 320)
   * - IR drop, VDD
     - 2.99%
     - 3.41% at clkbuf_sram_15 near the north edge (limit 3%)
   * - gatesim final
     - test=scan failed (bench)
     - every test fails from seed3 only: one host_ack at 29.3 ns inside the power-on
       reset; test=scan passes from the other three start states
   * - record
     - not written
     - runs/signoff.csv written (16 figures)
   * - placed cells, power
     - 49,404, 164.1 mW
     - 51,622, 164.5 mW (SRAM power is an estimate)

Own checks (all PASS, build/kluang_xce/own): clock tree fe / proc insertion 258.7 /
302.2 ps and skew 23.7 / 52.1 ps at SS, 160.4 / 195.8 and 18.7 / 46.7 ps at FF; SLVT
share 0.23%; outline 50.15%; pulse check on the RTL and the final netlist; scan shift
8 of 8 chains; four-state reset simulation on the RTL and the final netlist.

Diagnosis and next steps:

* The clock slew is not the buffer's drive (BUFx12f moved it by 2 ps): the registers
  sit away from the fixed buffer. Next: place those registers beside it, or hang them on
  the tree.
* IR drop rose with the new grid; the drop map near the north edge, where the SRAM
  row's clock buffers sit, has not been read yet.
* The host_ack at 29.3 ns comes from a random start state while host reset is
  asserted; the bench counts acknowledges from 3 host_clk periods after the reset, and
  the host clock passes its controller's gates first. Not yet traced in the waveform.
* The capture-mode hold miss (0.98 ps) and the slew misses are ECO material, once the
  ECO routes clean (r07).

Layout picture: r08-layout.png.
