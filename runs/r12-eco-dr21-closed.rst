r12: functional ECO for DR-21 closed, SIGNOFF PASS with [frozen] and equiv
==========================================================================

The sixth try of the DR-21 ECO on the routed 1.0.1 layout routed clean and signed off.
The edits, the placement of the new cells and the timing repair are those of r11's
third try. What changed is the detailed route. Every signal and clock net lost its
wires after the incremental global route, and the router started again from the
global routes, as the flow's own route stage does: the start layout's guides for
every net that the edits left alone, new ones for the 26 touched nets. Placement, the
clock tree's cells and the supply grid stayed as they were.

Run on the build folder of r10's layout (release 1.0.1), commit 6309d3c with the
changes committed beside this record, ``make eco`` then ``make signoff VARIANT=eco
RECORD=1`` at NUM_CORES 8.

Cause and fix
-------------

In r11 the router, given only the touched nets, kept every other wire and had to fit
the new DFFASRHQNx1 pins (set, reset and an obstruction on M2) among them in the
densest M2 of the block. The count stopped falling after a few iterations in every
try (98 at best), and taking up more nets round the controllers made it worse. From
the guides, the router converged as it did in the flow's route stage::

  eco: 26 nets to route again
  eco: 52484 nets lose their wires, 26 of them touched by the edits
  [INFO DRT-0199]   Number of violations = 18038.   (flow's route stage: 17816)
  [INFO DRT-0199]   Number of violations = 3078.
  [INFO DRT-0199]   Number of violations = 2627.
  [INFO DRT-0199]   Number of violations = 96.
  [INFO DRT-0199]   Number of violations = 12.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 03:50:37, elapsed time = 00:31:42, memory = 18340.57 (MB), peak = 21396.38 (MB)
  eco: detailed route left 0 violations

The whole ECO stage took 41 minutes. Sign-off counts 23,432 nets whose wires differ from
1.0.1's. The rest came back as they were. This is far more than the touched nets that the
ECO was meant to route, and it is said here plainly. The wires moved, but no cell did.

The ECO's own log lines::

  eco: 6 registers replaced, 2 gates and 0 tie cells added, 0 dead gates removed
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  Placement Analysis: total displacement 20.0 u, max displacement 4.4 u (new cells only)

Sign-off
--------

``signoff run signoff/kluang_xce_eco.toml``: SIGNOFF PASS, 30 checks, not applicable
antenna, levels, faults and record (its figures were written to runs/signoff.csv in
this run). [frozen] keeps placement, pins, pin_order, outline and clock_tree against
the 1.0.1 database. Its except list names the six replaced registers under their old
and new names. On the first run without it, the failures printed::

  fail placement: 6 changes: u_fe_clock.func_closed$_DFF_P_ (removed), ...
  fail clock_tree: 12 changes: u_fe_clock.func_closed$_DFF_PN0_ (added), u_fe_clock.func_closed$_DFF_P_ (removed), ...

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 (r10)
     - ECO (r12)
   * - cells_added, cells_removed, cells_resized, cells_moved
     - \-
     - 9 (6 registers, 2 NAND2, 1 hold buffer), 6, 0, 0
   * - nets_rerouted
     - \-
     - 23,432
   * - Setup at SS, func / shift / capture (ps)
     - +20.4 / +670.6 / +20.4
     - +21.7 / +631.7 / +21.7
   * - Setup at TT / FF, func (ps)
     - +114.5 / +164.4
     - +115.3 / +165.2
   * - Hold at SS / TT / FF (ps)
     - +35.8 / +18.6 / +7.6
     - +35.8 / +18.6 / +6.6
   * - Worst slew at SS, TT, FF (ps, limit 320)
     - 270.3, 236.7, 247.6
     - 273.1, 243.6, 255.0
   * - Worst load at SS (fF, limit 23.04)
     - 13.13
     - 13.09
   * - Clock slew (ps, limit 60)
     - 28.0
     - 28.2
   * - Placed cells, cell area
     - 51,513, 7,166.3 um2
     - 51,516, 7,167.1 um2
   * - Wire length, vias
     - 302,184 um, 522,592
     - 302,418 um, 522,229
   * - Power on the workload (SRAM share an estimate)
     - 164.6 mW
     - 164.6 mW
   * - Static IR drop, VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%

The new asynchronous pins are timed too: recovery +760 ps at SS and removal +34.5 ps
at FF, both from the controller's reset synchronizer to its own gate registers.

equiv holds against the patched RTL's synthesized netlist (6 of 6 items), and rtl
against the patched sources. The bench (16 of 16), coverage (99.7% lines, 99.6%
branches), mutants (100%, control 95%) and gatesim from random starts (20 of 20)
ran on the patched sources and the ECO's final netlist.

Own checks
----------

``make own-checks`` on the ECO layout: clock tree at SS and FF, cell mix, outline,
the pulse check on the patched RTL and on the ECO's final netlist, scan shift through
all eight chains, the reset X-check on the RTL and the netlist, and the random-start
reset check all pass. reset_start on the ECO's final netlist::

  latest edge to hold the reset value: lane_lock 5, acq_done 3, host_ack 3, host_rdata 2
  starts late: lane_lock 0, acq_done 0, host_ack 0, host_rdata 0
  reset_start: PASS, 100 starts

On the 1.0.1 final netlist the same check fails 25 of 100 starts (r10 reset
starts), so the row in signoff/pending is gone.

The hand-off SDC views had not been rebuilt since the sign-off configuration was
split into kluang_xce_common.toml: write_views.py read only signoff/kluang_xce.toml,
found no mode there and wrote nothing, without an error. It now follows the includes
and fails when no mode is left (tests/cases/handoff_sdc, case no_mode). The views were
then written from the ECO layout and committed.

``make check-views-sdc`` on the new views: every mode and corner within 0.61 ps of
sign-off's slack, every endpoint within 0.90 ps. ``make test-views-sdc`` rejects each
bad case, no_mode and other_layout included.

Not done here: the release run from a clean checkout (recorded separately).
