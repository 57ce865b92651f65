r02: placement at AGGRESSORS = 7
================================

The RTL of commit a9f8d00 (AGGRESSORS = 7, 14 SRAMs), synthesized and placed with 8
threads in about 17 minutes. Synthesis gave 42,519 cells, 8,030 of them flops
(DFFHQNx1) and 10 reset synchronizer flops. The core came out at 173.52 x 115.68 um
in a 180 x 120 um die, with the macros' y on the 2.16 um grid.

.. image:: r02-placement-a7.png
   :width: 600

Blue is fe, orange the edge FIFO, green proc, red the host registers; grey cells
carry no unit prefix (repair buffers and merged logic). The data flow runs south to
north as planned: lane ports and checkers along the south edge, the FIFO in the
middle, the bank logic under and between the SRAM pairs.

.. code-block:: text

   placed cells            43445 (and 3532 taps)
   cell area               6340.2 um2, SRAMs 3932.5 um2, core 20049.9 um2
   utilization             51.2%
   SLVT share              0.0% (0 cells)

Timing on the placed database with each mode's SDC, ideal clocks and placement
parasitics (scripts/mode_timing.tcl, one session a mode):

.. list-table::
   :header-rows: 1

   * - Mode
     - fe_clk
     - proc_clk
     - host_clk
     - scan_clk
   * - func
     - 94.5
     - 140.8
     - 3,490.4
     - no path
   * - shift
     - 721.1
     - 716.9
     - 7,663.8
     - 4,550.0
   * - capture
     - 94.5
     - 140.8
     - 7,663.8
     - 5,030.4

Setup slack is positive in every mode at SS, against the target of no worse than
-47 ps, with scan flops swapped in, clock gates, 5% OCV and the uncertainty
included. In shift and capture fe_clk and proc_clk reach only the controllers' own
flops, so their slack is large there. Hold at FF reads -16.9 ps on 314 proc_clk
endpoints (313 on scan_clk in shift); hold is repaired after the clock tree, which
this run did not build.

Utilization after placement is 51.2% against the 50% start, because repair added
buffers. SLVT was allowed but not used. Not checked in this run: clock tree, routing,
IR drop and every sign-off check beyond the SDC ones.
