r09: third whole layout, SIGNOFF PASS
=====================================

The layout was built by ``make final`` (8 threads) from commit 0051abb, from
synthesis on, since the RTL of the host clock switch changed. ``make views-update``
and ``make signoff RECORD=1`` followed on the same build. Sign-off ran on
the tree of commit 0956635, whose flow and constraints are those of 0051abb; the
commits in between touch the bench, the ECO script, the documents and the sign-off
configuration. Every check passed, and none was open:

::

  PASS  slack        66 of 66 items passed
  PASS  clocks       27 of 27 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  rebuilt      8 of 8 items passed
  SIGNOFF PASS kluang_xce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks all passed beside it (clock tree at SS and FF, cell mix, outline,
pulse check on the RTL and the final netlist, scan shift through all eight chains,
reset X-check on the RTL and the final netlist).

Fixes in this run
-----------------

Each of r08's misses got its fix at the cause.

* Hold in capture at FF. The flow SDC now finds the capture reference of scan_clk
  (the mean over the host registers alone) under capture's case analysis and gives
  the register and scan ports their minimum budgets against it too. On r08's layout
  the flow then saw host_addr[3] at -1.44 ps, and repair took it in.
* Clock slew at the controllers' registers. clock_roots.tcl fixes each controller's
  registers beside its register clock buffer after the first global placement.
* Signal slew. Every repair_design from placement on keeps a 10% slew and load margin
  (SLEW_MARGIN, CAP_MARGIN).
* Static IR drop. The drop map of r08 peaked in the top row of the channels between
  SRAM pairs, where the SRAM clock buffers stand: above the last M6 strap those rows
  had one M5 strap, up to 5 um of M1 and M2 rail away. With M5 straps every 2.7 um
  instead of 5.4 um, the grid was first rebuilt on r08's placement and analysed with
  sign-off's own drop script (1.64% VDD, 1.69% VSS), then built into r09.
* Gate-level simulation from start state seed3. Traced on r08's final netlist: from a
  random state the host clock switch held its functional gate closed for three
  host_clk edges, so the reset pipeline cleared host_ack only at 33.3 ns and the port
  acknowledged inside the power-on reset. The synthesized netlist failed 8 of 200
  random starts the same way. The synchronized host reset now opens the gate (RTL
  commit 0051abb), and the specification states the three-cycle reset latency.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Setup at SS, func / shift / capture
     - +38.8 / +627.5 / +38.8 ps
     - +20.4 / +670.6 / +20.4 ps
   * - Worst hold, SS / TT / FF (every mode)
     - +13.9 / +4.6 / -0.98 ps
     - +32.7 / +18.6 / +7.6 ps
   * - Clock slew at TT (limit 60 ps)
     - 72.3 ps
     - 28.0 ps
   * - Signal slew, worst at SS (limit 320 ps)
     - 323.5 ps
     - 270.3 ps
   * - Static IR drop, VDD / VSS (limit 3%)
     - 3.41% / 2.36%
     - 1.64% / 1.53%, both at an SRAM of slot 0
   * - Insertion delay fe / proc at SS (limit 350 ps)
     - 258.7 / 302.2 ps
     - 259.2 / 317.3 ps (proc at an SRAM clock pin, an estimate)
   * - Skew fe / proc, SS and FF (limit 80 ps)
     - 23.7 / 52.1 and 18.7 / 46.7 ps
     - 20.7 / 63.8 and 16.9 / 57.6 ps
   * - Standard cells in the final layout, cell area
     - 51,622, 7,159.8 um2
     - 51,513, 7,166.3 um2
   * - SLVT share
     - 0.23%
     - 0.22%
   * - Power on the workload (SRAM share an estimate)
     - 164.5 mW
     - 164.6 mW
   * - Global-route overflow, router violations
     - 0, 0
     - 0, 0 (detailed route 66 min, 19.7 GB)
   * - Mutants, all / control
     - 100% / 90%
     - 100% / 95%

The proc insertion delay rose by 15 ps and its skew by 12 ps, both inside their
limits; the latest proc sink is an SRAM write clock, whose timing rests on the
typical-only model.

Static drop per 10 um tile, worst point in each, % of 0.7 V, from sign-off's voltage
files (r08 before, r09 after):

::

  worst VDD drop per 10 um tile, % of 0.7 V (x to the right, y up)
   110  1.1    .  2.4  1.3    .  2.1    .  1.8  1.2    .  3.4    .  1.6  1.4    .  3.0    .  1.2    .
   100  0.3  1.4  1.6  1.3  1.4  1.2  1.4  1.3  1.6  1.5  1.2  1.4  1.6  1.2  1.2  1.0  1.6  0.7    .
    90  0.3    .  0.9  0.9    .  1.2    .  1.1  0.8    .  1.0    .  0.9  0.9    .  0.9    .  0.7    .
    80  0.4  0.6  0.7  0.6  0.5  0.6  0.5  1.1  0.7  0.5  0.7  0.4  0.5  0.6  0.5  0.6  0.6  0.6    .
    70  0.4  0.4  0.5  0.5  0.5  0.6  0.5  0.5  0.4  0.5  0.5  0.5  0.5  0.5  0.4  0.5  0.5  0.5    .
    60  0.2  0.3  0.4  0.5  0.4  0.4  0.4  0.4  0.4  0.5  0.4  0.5  0.5  0.4  0.5  0.4  0.4  0.4    .
    50  0.0  0.0  0.1  0.1  0.2  0.3  0.3  0.4  0.4  0.5  0.4  0.4  0.4  0.4  0.4  0.3  0.1  0.0    .
    40  0.0  0.0  0.0  0.3  0.3  0.3  0.4  0.4  0.4  0.4  0.3  0.3  0.4  0.4  0.3  0.1  0.0  0.0    .
    30  0.0  0.0  0.0  0.2  0.2  0.2  0.2  0.4  0.4  0.4  0.4  0.4  0.3  0.4  0.2  0.1  0.0  0.0    .
    20  0.1  0.1  0.3  0.3  0.3  0.4  0.4  0.5  0.4  0.4  0.4  0.4  0.4  0.3  0.3  0.2  0.1  0.0    .
    10  0.2  0.2  0.3  0.3  0.3  0.5  0.3  0.3  0.3  0.3  0.4  0.5  0.3  0.4  0.4  0.3  0.1  0.0    .
     0  0.1  0.3  0.2  0.3  0.4  0.4  0.4  0.3  0.4  0.4  0.4  0.3  0.3  0.4  0.3  0.2  0.2  0.1    .

  worst VDD drop per 10 um tile, % of 0.7 V (x to the right, y up)
   110  0.6    .  1.0  0.9    .  1.2    .  1.0  0.8    .  1.4    .  1.6  0.9    .  1.4    .  1.1    .
   100  0.3  1.4  1.6  1.3  1.4  0.8  1.4  1.3  1.6  1.5  0.8  1.4  1.6  1.2  1.2  0.9  1.6  0.8    .
    90  0.3    .  0.6  0.7    .  0.8    .  0.7  0.6    .  0.7    .  0.6  0.7    .  0.8    .  0.7    .
    80  0.3  0.3  0.5  0.5  0.3  0.5  0.4  0.8  0.5  0.3  0.6  0.3  0.6  0.6  0.4  0.6  0.4  0.5    .
    70  0.3  0.3  0.4  0.3  0.3  0.4  0.3  0.3  0.3  0.3  0.4  0.3  0.3  0.4  0.4  0.3  0.4  0.3    .
    60  0.1  0.2  0.3  0.2  0.3  0.3  0.4  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.2    .
    50  0.0  0.0  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.3  0.2  0.2  0.2  0.2  0.1  0.0  0.0    .
    40  0.0  0.0  0.0  0.1  0.1  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.2  0.3  0.2  0.2  0.0  0.0    .
    30  0.0  0.0  0.0  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.2  0.3  0.3  0.2  0.2  0.1  0.0  0.0    .
    20  0.1  0.1  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.2  0.3  0.3  0.2  0.2  0.2  0.1  0.0  0.0    .
    10  0.2  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.3  0.2  0.2  0.2  0.1  0.2  0.0    .
     0  0.0  0.1  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.3  0.2  0.2  0.1  0.2  0.1    .

  worst VSS drop per 10 um tile, % of 0.7 V (x to the right, y up)
   110  0.8    .  1.6  1.2    .  1.2    .  1.3  1.1    .  2.1    .  1.3  1.2    .  1.9    .  0.8    .
   100  0.2  1.3  1.5  1.2  1.3  0.8  1.4  1.2  1.5  1.5  1.1  1.2  1.4  1.2  1.2  0.9  1.5  0.4    .
    90  0.2    .  0.8  0.8    .  0.8    .  0.8  0.7    .  0.9    .  0.9  0.9    .  0.7    .  0.4    .
    80  1.3  2.3  2.4  0.7  0.5  0.6  0.5  1.0  0.6  0.5  0.7  0.4  0.5  0.5  0.5  0.4  0.6  0.4    .
    70  0.4  0.4  0.6  0.4  0.5  0.6  0.4  0.4  0.4  0.5  0.5  0.4  0.5  0.4  0.4  0.4  0.5  0.5    .
    60  0.2  0.3  0.4  0.4  0.4  0.4  0.4  0.3  0.4  0.4  0.4  0.5  0.5  0.5  0.5  0.4  0.4  0.4    .
    50  0.0  0.0  0.1  0.1  0.3  0.3  0.3  0.4  0.3  0.5  0.4  0.4  0.3  0.4  0.4  0.2  0.1  0.0    .
    40  0.0  0.0  0.0  0.3  0.3  0.3  0.3  0.4  0.3  0.4  0.4  0.3  0.4  0.3  0.3  0.1  0.0  0.0    .
    30  0.0  0.0  0.0  0.2  0.1  0.2  0.2  0.4  0.4  0.4  0.4  0.4  0.3  0.3  0.2  0.1  0.0  0.0    .
    20  0.1  0.1  0.2  0.3  0.3  0.4  0.4  0.4  0.4  0.4  0.4  0.5  0.4  0.3  0.3  0.2  0.1  0.0    .
    10  0.2  0.2  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.2  0.4  0.4  0.2  0.3  0.3  0.2  0.1  0.0    .
     0  0.1  0.3  0.2  0.3  0.3  0.4  0.4  0.3  0.3  0.4  0.4  0.3  0.3  0.3  0.2  0.2  0.2  0.1    .

  worst VSS drop per 10 um tile, % of 0.7 V (x to the right, y up)
   110  0.5    .  1.0  0.9    .  1.0    .  0.9  0.8    .  1.1    .  1.2  0.9    .  1.1    .  0.6    .
   100  0.3  1.3  1.5  1.2  1.2  0.6  1.4  1.1  1.5  1.5  0.7  1.1  1.4  1.2  1.2  0.8  1.5  0.5    .
    90  0.3    .  0.6  0.7    .  0.6    .  0.6  0.6    .  0.6    .  0.6  0.6    .  0.7    .  0.4    .
    80  0.4  0.5  0.6  0.4  0.4  0.4  0.4  0.7  0.4  0.4  0.6  0.4  0.4  0.6  0.6  1.0  1.0  0.6    .
    70  0.3  0.3  0.4  0.3  0.3  0.4  0.3  0.3  0.3  0.3  0.3  0.3  0.4  0.3  0.3  0.3  0.3  0.3    .
    60  0.1  0.2  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.3  0.2  0.2  0.2    .
    50  0.0  0.0  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.3  0.3  0.2  0.2  0.2  0.1  0.0  0.0    .
    40  0.0  0.0  0.0  0.1  0.1  0.2  0.2  0.2  0.3  0.3  0.3  0.3  0.2  0.3  0.2  0.2  0.0  0.0    .
    30  0.0  0.0  0.0  0.1  0.1  0.2  0.2  0.3  0.3  0.3  0.3  0.3  0.3  0.2  0.2  0.1  0.0  0.0    .
    20  0.1  0.1  0.2  0.2  0.2  0.2  0.3  0.3  0.3  0.2  0.3  0.3  0.2  0.3  0.2  0.1  0.0  0.0    .
    10  0.2  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.1  0.2  0.3  0.3  0.2  0.2  0.2  0.1  0.1  0.0    .
     0  0.0  0.1  0.1  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.2  0.1  0.1  0.0    .

Mutants
-------

r08's draw left survivors 90 and 109 in the control set (90%). The draw of r09 moved
with the new host clock switch and brought survivor 18. Sign-off's mutant check in
r09 caught 30 of 30 mutants and 19 of 20 control mutants (95%).

* 90, rtl/status_crossing.v line 62, the fe status snapshot taken on every fe_clk
  edge instead of once per request. A LOCK or ERRORS read then returns a value from
  the last fe_clk edge before host_ack, not the snapshot the handshake defines. The
  prbs run now reads ERRORS_0 to ERRORS_7 while the counts climb and bounds each value
  by the words taken before the request and before the acknowledge. It failed on the
  mutant (all 34 reads) and passes on the RTL.
* 18, rtl/host_clock_switch.v, the host gate status inverted, which leaves the host
  domain without a clock in shift and capture. The scan run now holds an ID read over
  host capture pulses of scan_clk and expects its acknowledge within two pulses. It
  failed on the mutant and passes on the RTL.
* 109, rtl/distribution_registers.v line 34, bank A of slot 6 reading its SRAM on
  every proc_clk cycle. The read data register has two users, the adder in update
  cycles (which read anyway) and the readout four cycles after its own read at the
  same address, so no register, status word, bin or port changes in any cycle. The
  mutant changes SRAM read activity only, which the specification does not define
  at the ports. It stays a survivor.

.. image:: r09-layout.png

Not done in this run: the ECO stage was not needed and did not run on r09 (its
routed and signed-off run is r08-eco). Insertion delay and skew come from the
project's clock-tree check on the flow's parasitics.
