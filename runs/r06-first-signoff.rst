r06: the whole block to GDS and the first sign-off run
======================================================

Build build/kluang_xce from commit 3a5f088 (the flow is unchanged in c4e645c, which
added checks only) at 8 threads: synthesis to GDS, then `signoff run
signoff/kluang_xce.toml` (every check, three modes at SS, TT and FF) and the project's
own checks (scripts/own_checks.sh) on the base variant. An earlier start of the same
build was stopped at the clock tree, where the flow SDC's new scan_clk port budgets met
the 941 ps crossing bound (-3.5 ns); commit 3a5f088 fixed that.

![layout](r06-layout.png)

Global route had no overflow (17.7% of the resources used, M2 the most at 36%).
Detailed route started from 16,366 violations and ended with none after 68 minutes
(19.6 GB). Metal fill was off, because the platform ships no fill rules; filler cells
were placed. The final stage failed once on that (density_fill without FILL_CONFIG)
in a trial and was rerun with USE_FILL = 0.

Sign-off on the base variant (report build/signoff/kluang_xce/report.json):

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, size, equiv, rtl, placement, macros,
         grid, routing, power, ir, lvs, corners, parasitics, electrical, constrained,
         exceptions, sdc, goals
   FAIL  structure    2 latches not listed under [[allow]] what = "latch": scan_lockup_4_0, scan_lockup_7_1
   FAIL  crossings    12 crossings with no [[crossing]] entry: ... (fe_clk) to scan_out[5] (scan_clk), ...
   FAIL  slack        hold/func/FF: -0.008956 ns, ...address_bin[2]$_DFF_P_/QN to ...u_bank_b.u_sram.u_macro/raddr_in[2]
                      hold/shift/SS: -0.011506 ns, lane_tie[3] to u_fe_core.u_lane_port.port_tie[3]$_DFF_P_/D
   FAIL  gatesim      final/test=scan: scan_out is ff
   FAIL  drc          rule/M6.W.2: 180 of 'Max. vertical width of M6 : 640nm'; rule/V7.M7.EN.1: 24
   FAIL  clocks       slew/func/TT: 74.308 ps (at most 60), u_proc_clock.u_reset.stage1_n$_DFF_PN0_/CLK; 10 of 8042 pins over
   ERROR record       runs/signoff.csv has no row for kluang_xce

.. list-table:: Main figures (signoff, run r06)
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells, cell area, utilization
     - 49,404, 6,947.7 um2, 52.8%
   * - Setup slack, SS (func, shift, capture)
     - +35.4, +630.7, +35.4 ps
   * - Hold slack, worst of SS, TT, FF
     - -11.5 ps (shift, SS), -9.0 ps (func and capture, FF)
   * - Power on the workload (estimate: typical-only SRAM model)
     - 164.1 mW, of which the SRAMs 131.1 mW
   * - Static IR drop
     - 2.99% (20.9 mV), limit 3%
   * - Wire length, vias
     - 299,339 um, 506,085

The project's own checks all passed on this layout (scripts/own_checks.sh, folder
build/kluang_xce/own-early):

.. code-block:: text

   fe_clk   slow  sinks  3646  insertion  247.9 ps (limit 350)  earliest  224.9  skew   23.0 ps (limit 80)  met
   proc_clk slow  sinks  4189  insertion  288.2 ps (limit 350)  earliest  242.2  skew   46.0 ps (limit 80)  met
   fe_clk   fast  sinks  3646  insertion  155.6 ps (limit 350)  earliest  137.1  skew   18.5 ps (limit 80)  met
   proc_clk fast  sinks  4189  insertion  186.7 ps (limit 350)  earliest  144.8  skew   41.9 ps (limit 80)  met
   cell_mix: SLVT share 0.22% of cells, within the limit of 25%
   ok    starting utilization 50.15%, target 50% (48 to 52%)
   PULSE CHECK PASS (.../base/6_final.v), 4 runs in 1190 s; RTL: 6 runs
   scan shift: 8 of 8 chains pass, 2066 shift cycles
   reset_xcheck: PASS (RTL and final netlist)

The proc figures at the SRAM pins rest on the typical-only SRAM model, derated by 10%,
and are estimates.

Causes and fixes:

* structure: the scan stitch's two lockup latches now stand under [[allow]] with their
  reason.
* crossings: a scan_out port is the last flop of a chain, timed against scan_clk in
  func and capture as well; it is now listed as scheme other for those modes. Two
  entries named the reset pipelines' RTL output, which synthesis names after one of the
  pipeline's register copies, so they now take the pipeline's registers by pattern.
  `signoff run --only crossings,structure` on the same layout then passed both.
* slack: hold at extracted parasitics came out up to 16 ps worse than the flow's 5 ps
  margin. The ECO stage (flow/eco.tcl) repairs hold with a 15 ps margin on the routed
  database.
* clocks: the buffer for the proc controller's twelve registers (BUFx4) gives 74 ps of
  slew at TT. The ECO stage upsizes the three controllers' register buffers to
  BUFx12f.
* gatesim: the bench checked scan_out low throughout its scan run, which the
  specification states only for the unstitched RTL. It now checks that scan_out is
  known; the shift itself is scripts/scan_shift.sh's.
* drc: the via stacks from the M5 straps to the 1.6 um M8 straps leave M6 pads 1.6 um
  tall (M6.W.2 allows 0.64 um) and V7 cuts without M7 enclosure. The grid needs M6 and
  M7 straps so that each via joins adjacent layers. That changes the floorplan stage and
  is left for the next layout.

Not done in this run: runs/signoff.csv (no run yet passes every check outside the
pending list); the own checks' bad inputs on the final layout (make test-own-checks).
