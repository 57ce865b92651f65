Design review
=============

The plan was reviewed against the requirements by reading concrete cases through
it: area and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row gives the
failing case, its severity, the fix now in the specification and the test or run
that covers it. DR-13 to DR-16 came from a second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - scan_mode rising while fe_clk is high lets a runt pulse of up to 470 ps into
       the fe tree through a plain clock mux; scan_en launched against scan_clk can
       cut the last shift pulse; a plain host_clk mux cuts host_clk pulses.
     - serious
     - Each controller ORs two ICG-gated clocks, the functional enable synchronized
       to its own clock and each gate seen closed before the other opens. host_clk
       gets the same switch. scan_mode and scan_en change only while scan_clk is
       low, with 60 ns of quiet time.
     - Pulse check (scripts/pulse_check.sh) on the RTL and on the final netlist,
       with mode changes at 17 phases; bench run ``test=scan``
   * - DR-02
     - An fe reset alone returns the fe configuration copy to defaults while the
       host registers still read as programmed, so later acquisitions bin the wrong
       lanes. A write during the fe reset is acknowledged and lost.
     - serious
     - The host sends the whole configuration again when fe leaves reset, a
       write during the reset waits for that, and ``host_ack`` waits while the logic
       behind a request is in reset.
     - Bench run ``test=resets`` (fe reset in mid-traffic, bins checked against
       the model afterwards, access in the first cycle after release)
   * - DR-03
     - With both FIFO pointers at 20, an fe reset zeroes the write pointer while
       proc reads it, so proc computes 12 entries and accumulates stale slots.
     - serious
     - The FIFO is emptied by a flush handshake and no side zeroes a pointer that
       the other still reads. An acquisition through an fe or proc reset ends.
     - Bench runs ``test=resets`` and ``test=short_resets`` (minimum length,
       swept across FIFO and register transfers)
   * - DR-04
     - For up to four fe cycles after a reset or a configuration load, the
       aligner history holds zeros or the previous lanes, and edges are binned from
       them.
     - minor
     - No victim edge is taken from a word that entered before the event or from
       the five words after it.
     - Bench runs ``test=resets``, ``test=reconfig`` and ``test=requests`` (edges
       not taken around a configuration load), against the model
   * - DR-05
     - The kit's model of the SRAM is single-ported with other pin names and ORs
       each write into the word, so a zero-fill changes nothing.
     - serious
     - The project's own model has the Liberty's pins, plain masked writes and X on
       a read of the word being written. The kit model is never compiled.
     - Every bench run on RTL and both netlists; the workload's runs of 64 edges
       to one bin in every bank
   * - DR-06
     - After acquisition 1 ends at its limit, 16 entries binned under the old
       configuration wait in the FIFO and are accumulated first in acquisition 2,
       and the drop count reports drops that were not losses.
     - serious
     - proc pops whenever the FIFO is not empty and accumulates only while an
       acquisition runs after its clear.
     - Bench run ``test=reconfig``
   * - DR-07
     - The lane checker misses PRBS11 and PRBS13, and a lane stuck at 0 satisfies
       every predictor and locks.
     - minor
     - Predictors for PRBS7, 9, 11, 13, 15, 20, 23 and 31; lock needs a transition
       in the lock window.
     - Bench run ``test=prbs``
   * - DR-08
     - A macro flush with a 117 um core's north edge sits off the rows and half a
       track off, leaving 2,520 pins without an on-track access point.
     - serious
     - Macro y on a 2.16 um grid from the M4 track origin, and a core height that
       puts the flush position on it.
     - Floorplan check in CI; a clean detailed route
   * - DR-09
     - The core is sized before the scan swap, which adds about 650 um2 and starts
       placement near 53%.
     - serious
     - Size the core with every flop at its scan twin's area.
     - Floorplan check in CI (starting utilization on the placed design with scan)
   * - DR-10
     - The lane input budget leaves out SDFH setup, the capture clock derate and an
       early port register: about 200 ps remain, not 280.
     - minor
     - The plan states 200 ps; port registers sit within 20 um of their pins and
       clock at or after the mean arrival.
     - Input port slack at SS in every signoff run
   * - DR-11
     - The controller's ICG and OR take about 90 ps at SS, not 70.
     - minor
     - Budget 90 ps, leaving 30 ps in the 350 ps cap.
     - Insertion delay script (scripts/clock_tree.tcl) on every routed run
   * - DR-12
     - Fourteen macros with 6 um channels and stock halos need 187 um against
       about 184 um.
     - minor
     - Pairs stand back to back with pinless edges abutted.
     - Floorplan check at the chosen AGGRESSORS
   * - DR-13
     - Aggressor valid was dropped at the crossbar. Lane 5 feeding slot 2 loses
       CDR lock for 1,000 cycles while the victim has an edge in each, and slot 2
       adds 1,000 edges binned from undefined words, with no flag.
     - serious
     - Each aligner carries its aggressor's valid through the history, each FIFO
       entry has a valid bit per slot, and a slot adds nothing for an edge whose
       four history words are not all valid.
     - Bench run ``test=requests`` (aggressor words with ``lane_valid`` low)
   * - DR-14
     - A host reset during an acquisition returned the configuration to defaults
       and resent it to fe, so the running acquisition mixed two victims and ended
       normally.
     - serious
     - A host reset ends a running acquisition as ABORTED, and proc accepts no arm
       until the default configuration has been loaded (CONFIG_READY).
     - Bench run ``test=resets`` (host reset during an acquisition, no arm
       before the defaults reach proc)
   * - DR-15
     - A bin read that meets an arm had no defined outcome: waiting hangs the port
       until the acquisition ends, and not waiting steals the bank's read port or
       returns a half-cleared bin.
     - serious
     - A bin read that meets a clear or a running acquisition completes at once
       with 0 and READ_REFUSED. A read already accepted in proc finishes before the
       clear starts.
     - Bench run ``test=requests`` (bin reads during the clear and RUNNING, a
       bin read swept against an arm)
   * - DR-16
     - In capture the read register loads unknown SRAM output, so the
       read-register-to-adder leg of the bank loop is never tested at speed.
     - serious
     - In scan_mode the SRAM wrapper blocks writes and returns its write data,
       which comes from scanned result registers. The bypass select is in the
       941 ps read path.
     - Capture-mode timing of the loop through the bypass (run r02 onwards);
       the bin bank unit bench checks the bypass in scan_mode
   * - DR-17
     - The host clock switch had no reset. From a random power-on state its enable
       held the functional gate closed for up to three host_clk edges, so the reset
       pipeline cleared host_ack too late and the port acknowledged inside the
       power-on reset (final netlist of r08 from start state seed3; 8 of 200 random
       starts of the synthesized netlist).
     - serious
     - The synchronized host reset sets the switch's enable and clears its gate
       status, blocked in scan_mode. The specification states that a reset reaches
       the outputs within three cycles of its domain's clock.
     - Gate-level simulation from random starts (r09 sign-off); reset X-check and its
       mutant patch
   * - DR-18
     - In capture the register port's budgets count from scan_clk's mean over the
       host registers alone, which lies earlier than the mean over every domain that
       the layout flow used, so the flow's repair did not see host_addr[3] miss hold
       at FF by 0.98 ps (r08).
     - moderate
     - The flow SDC also sets the register and scan ports' minimum budgets against
       the capture reference, found under capture's case analysis.
     - Capture-mode hold at FF in r09's sign-off
   * - DR-19
     - With M5 straps every 5.4 um, the top rows of the channels between SRAM pairs
       had one strap, and the SRAM clock buffers there dropped 3.41% of VDD (r08).
     - moderate
     - M5 straps every 2.7 um (1.64% VDD and 1.69% VSS on r08's placement).
     - Static IR drop in r09's sign-off
   * - DR-20
     - The placer spread each clock controller's own registers over tens of microns,
       so their clock from the controller's buffer had 72.3 ps of slew at TT
       (limit 60 ps) whatever the buffer's drive (r08).
     - minor
     - The registers are fixed beside the buffer after the first global placement.
     - Clock slew in r09's sign-off (23.6 ps in r08-eco, where the ECO moved them)
   * - DR-21
     - The fe and proc clock controllers keep the same unreset enable as the old host
       switch, so from a random power-on state their domains can miss up to three
       clock edges at the start of a reset.
     - minor
     - Closed in release 1.1 by a functional ECO on the 1.0.1 layout
       (eco/dr21_controller_reset.patch), and in rtl/ from release 2.0: each
       controller's own reset, or'ed with scan_mode, sets func_enable and clears
       func_closed and second_pulse at once.
     - scripts/reset_start.sh from 100 random starts: fails on the 1.0.1 final
       netlist in 25 starts (run r10), passes on the ECO's final netlist (run r12);
       the ECO layout's sign-off with [frozen] and equiv, the pulse check, scan shift
       and the reset X-check on it (run r12)
   * - DR-22
     - Port registers are not held within 20 um of their pins, which the lane budget's
       derivation assumes: in r09, 31 of the 480 lane input registers stand farther,
       up to 86 um (lane_amp[4]), among them the worst setup path (lane_tie[61],
       52 um).
     - minor
     - Closed in release 2.1. The flow moves every port register below its pin
       before the scan stitch (flow/lane_port_stitch.tcl) and holds it with its input
       buffer in one of 32 placement regions along the south edge after global
       placement (flow/lane_port_regions.tcl). Releases 1.0 to 2.0 keep the miss
       (36 of 480 beyond 20 um on 2.0, up to 87.48 um), with every lane input
       meeting setup.
     - scripts/lane_register_distance.tcl (an own check from 2.1): fails on 2.0's
       final database (run r18), passes on 2.1's (run r20); the cause and the
       placement trial in run x01
   * - DR-23
     - The plan said a domain's outputs follow its reset within three cycles, but
       ``lane_lock``'s reset passes the two pipeline stages, the lane checker's local
       copy, the lock register and the output register: five fe_clk edges in every
       reset. The top bench's fe reset monitor waits eight cycles and did not see it.
     - minor
     - The plan gives five cycles for every domain and names the path. The RTL is
       unchanged.
     - scripts/reset_start.sh, which first ran against three cycles and found it
       (run r10 record)
   * - DR-24
     - ID and PARAMS read the same on 1.0, 1.0.1, 1.1 and 1.2, so neither the host
       software nor the test program can tell which layout it talks to, for instance
       whether DR-21's fix is there.
     - minor
     - PARAMS[11:8] holds LAYOUT_REVISION: 1 on release 1.3
       (eco/dr24_layout_revision.patch, carried into 1.2's layout as a metal-only ECO
       on its spare cells), 2 on release 2.0, whose rtl/ holds it, and 3 on 2.1.
       Layouts 1.0 to 1.2 read 0 and still can't be told apart by the field.
     - scripts/revision_check.sh through tests/cases/revision: fails on 1.1's final
       netlist and passes on the patched RTL; fails on 1.2's final netlist (run r14)
       and passes on 1.3's (run r16). The bench, gate-level runs and equiv of 1.3's
       sign-off (run r16); CI's revision-cases step on every landing.
   * - DR-25
     - After a host reset, CONFIG_READY followed proc's own load alone, so with fe_clk
       stopped just after the release a held arm was accepted while fe still held the
       old victim and slots. When fe_clk ran again, edges of the old configuration were
       accumulated, and the bins fit no window of the new configuration's edges. A
       load into fe waiting for a stopped fe_clk after a configuration write let an arm
       through the same way.
     - serious
     - CONFIG_READY, which gates every arm, is set only while proc holds its copy and
       fe holds the host's configuration, as seen in proc through a synchronizer of a
       host-domain level that falls at the write. Release 2.0 (a new layout).
     - Bench run ``test=stopped_fe``, which fails on 1.3's sources with 15 errors; the
       proc unit bench with CONFIG_READY's fe part held low; the sign-off of 2.0
   * - DR-26
     - fe's status snapshot was written again at every fe_clk edge of an fe reset
       while the host could already have seen the answer and be taking the word, so
       the host could read a word written in reset or catch one changing at its edge.
       A proc reset after proc's answer let proc issue the request again and replace
       the held response the same way.
     - serious
     - An answer given before the destination's reset stays, with its word held, until
       the host withdraws the request, and the snapshot is not written in reset.
       Release 2.0.
     - tb/unit/host/crossing_reset_tb.v, a reset in every destination cycle from the
       answer to past the capture at six lengths (1,152 reads), which fails on 1.3's
       crossings with 263 errors; the sign-off of 2.0

The spare-cell and metal-only ECO plans of releases 1.2 and 1.3 were read against the
sign-off command's ECO rules and the project's Makefile and configurations. SR-1 to
SR-5 came from that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - make applied every patch in eco/ to the one source copy that 1.1 is built
       from, so a revision patch there would change 1.1 and 1.2 too, break 1.1's
       committed edit list, and leave no release on which the new test can fail.
     - serious
     - 1.1 and 1.2 take the DR-21 patch alone (ECO_PATCHES). Release 1.3 has its own
       patch list, source copy, design description and flow variant (METAL_*). Its
       netlist is compared by proof with the 1.2 layout's own netlist, which has 1.1's
       logic.
     - CI's eco-edits-committed step on every landing (1.1's edit list unchanged);
       1.3's sign-off with its own edit list (run r16)
   * - SR-2
     - A spare flop with its clock tied is an unclocked register with an
       unconstrained D pin, which sign-off's timing rejects, and a scan flop as a
       spare counts as off the chains.
     - serious
     - The spare flop is a plain DFFHQNx1 on the clock net of the nearest scan flop,
       D tied low.
     - One group through ``signoff run --only timing`` and the full sign-off of 1.2
       (run r14)
   * - SR-3
     - One committed views folder can match only one layout, since the SDC views
       name their layout's netlist hash, so signing off 1.1 after 1.2's views are
       committed would fail its views items.
     - serious
     - views/ holds the views of the release handed over. The configurations of
       superseded releases have no views items, and their views stand at their
       release commits.
     - Sign-off of 1.2 with its views items (run r14); 1.1's configuration without
       them (run r14)
   * - SR-4
     - OpenDB refuses to connect a pin of a dont_touch instance, and a route through
       DEF drops dont_touch.
     - serious
     - Spare inputs are tied before dont_touch is set. In 1.3 it is cleared only on
       the spares taken and set again by name pattern after any DEF round trip.
     - The spare check on 1.2 (run r14); on 1.3, which reports the taken spare as
       used and every other spare dont_touch (run r16)
   * - SR-5
     - A bound of "every register within reach of a complete group" fails as soon
       as a fix takes gates from one group.
     - serious
     - The spare check measures, per type, each register's distance to the nearest
       unused spare outside the group nearest to it, so the bound holds with any one
       group used up.
     - The spare check on 1.2 (run r14); on 1.3 with one inverter taken (run r16)
