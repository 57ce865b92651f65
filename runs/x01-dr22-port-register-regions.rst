x01: lane port registers in placement regions (DR-22), placement only
======================================================================

The lane input budget assumes that every lane port register stands within 20 um of
its pin (Kluang-XCE design plan, section Timing budgets), and on release 2.0 36 of
the 480 do not (Design review, DR-22). This experiment looked for the cause at
placement and tried a placement change for a later layout. No layout was made from
it, and nothing past placement was run.

Every run started from the synthesis and floorplan of the release 2.0 flow at
ba41d78 (results, logs and stamps copied, so ``make place NUM_CORES=2`` ran the
placement stage alone). ``make lane-distance`` (scripts/lane_register_distance.tcl)
measures from the centre of each pin to the centre of its register, Manhattan, and
scripts/lane_input_timing.tcl gives setup slack at SS with the stage's own SDC and
placement parasitics. Its per-clock figures equal those of the stage's
3_place_summary.rpt.

Cause
-----

The default placement repeats what DR-22 found on the final database::

  lane_register_distance: FAIL, 36 of 480 beyond 20 um, median 5.46 um, worst 87.48 um (lane_edge[0], ...)

Of the 36, 28 are edge, tie, amp, phase and valid bits. Each feeds an AND-OR of the
crossbar that takes the same bit from all eight lanes and stands near the middle of
the south edge. The rest are lane 0's first data bits, pulled about 15 um north
toward their checker. Each register has one net from its input buffer and one from
its QN, so any spot on the line from pin to load gives the same wire length, and
timing does not pull it back, because the input path still has 175 ps of slack at
placement. The QN also drives the next flop's SI, and the chains are stitched on the
rough placement, where these registers already stand in the middle. Both nets then
hold them there. For lane_edge[0] on the default database::

  lane_edge[0]  pin (12.2, 0.0)  register (96.8, 2.8)  87.5 um
     QN -> port_data[144] SI at (98.5, 3.4), crossbar OAI22 at (99.6, 3.4)

The cause is systematic. The same flow with PLACE_DENSITY at 0.601 put 37 registers
beyond 20 um, worst 87.80 um on lane_edge[0] again.

Fix
---

With ``LANE_PORT_REGIONS=1``, flow/lane_port_regions.tcl runs after global
placement. It puts every port register and its input buffer into one of 32 regions
of up to 15 adjacent pins, 16 rows deep and no wider than its pins and four sites on
each side (no region reaches into the gap between two lanes), and starts each cell
below its pin. A register anywhere in its region is at most about 12 um from its
pin. flow/lane_port_stitch.tcl moves the registers the same way after the rough
placement and before the scan stitch, so the chains are ordered with the registers
where they will end.

The installed tools carry no placer documentation, so both placers were tried on
this design first. Global placement reads each region as its own placement area, but
on the default run's 3_2_place_iop.odb with the 32 regions it reported 998 um2 of
fixed cells in each 22 um2 region and stopped (GPL-0304, diverged at the first
iteration). The regions are therefore made only after the timing-driven placement.
Detailed placement keeps every member inside its region and moves other movable
cells out of it. On the default run's 3_place.odb 853 such cells stood in the
regions beforehand and none afterwards. Only 13 FIRM cells of the fe clock
controller beside fe_clk stay inside, as obstacles. The regions are kept in the
database, so the detailed placement of the later stages should keep the registers in
place.

The switch is off by default and leaves the default flow's stamps as they were.
flow/config.mk is not changed. With ``LANE_PORT_REGIONS=1`` the Makefile gives the
two hooks to the flow on its command line and adds their scripts to the placement
stamp, and it keeps LANE_PORT_REGIONS out of the command-line settings that every
stamp holds, so synthesis and floorplan are not run again. The results in the table
were made with an earlier form of the switch, a block in config.mk that set the same
two hooks. The placement with the switch in its committed form was run again and
gave a 3_place.odb byte-equal to the third column's.

Results
-------

.. list-table::
   :header-rows: 1

   * - 3_place.odb of
     - default, ba41d78
     - regions after global placement only
     - regions and stitch, 7adcc6a
     - default, PLACE_DENSITY 0.601
   * - Beyond 20 um
     - 36 of 480
     - 0
     - 0
     - 37
   * - Worst, median (um)
     - 87.48, 5.46
     - 9.80, 4.66
     - 9.75, 4.61
     - 87.80, 5.46
   * - fe_clk WNS (ps)
     - 103.8
     - 105.9
     - 107.7
     - 106.8
   * - proc_clk WNS (ps)
     - 101.7
     - 98.9
     - 77.9
     - 61.0
   * - Lane inputs, worst (ps)
     - 175.4 (lane_phase[42])
     - 237.6 (lane_data[143])
     - 242.0 (lane_data[1])
     - 164.7 (lane_edge[0])
   * - From port registers, worst (ps)
     - 220.5
     - 189.7
     - 197.8
     - 205.1
   * - QN to next SI, total and worst (um)
     - 703, 14.7
     - 2,973, 86.0
     - 611, 18.6
     - 691, 18.8
   * - Legalized HPWL (um)
     - 250,191
     - 255,065
     - 252,594
     - 249,284

The second column ran the committed flow/lane_port_regions.tcl alone, without
flow/lane_port_stitch.tcl, and the fourth ran with PLACE_DENSITY edited in the
working tree and put back afterwards. Neither is a committed setting.

No clock has a failing endpoint in any run, and host_clk and scan_clk keep more than
3.4 ns. The committed setting (third column) brings every register within 9.75 um
and gains 67 ps on the lane inputs. Paths launched by the port registers lose 23 ps,
as the wire moves from before the register to after it, and stay above fe_clk's
worst. The regions without the stitch leave the chains as they were stitched and add
2.3 mm of scan wire. The regions take 715 um2 of the south band for 210 um2 of
cells, which closes about 505 um2 (2.4% of the core) to other cells.

proc_clk lost 23.8 ps at placement with the committed setting (77.9 against 101.7
ps, on the edge FIFO's read-data select in both, with 20 endpoints under 110 ps
against 3). The change moves no proc_clk cell directly, but it changes the scan
netlist and with it the whole timing-driven placement. The default flow with only
the density changed by 0.001 lost 40.7 ps on the same clock, so one run each can't
tell this loss from the placer's own spread. It must be judged again after the clock
tree and routing.

Not run or not checked
----------------------

* No clock tree, routing or sign-off was run, so hold and setup with propagated
  clocks are not known. The hold buffers that the clock tree stage puts on lane
  inputs (r17's worst lane input had two) are not members, so detailed placement
  will keep them out of the regions, above the band.
* That the clock tree and routing stages keep the members in their regions was not
  run, only read from how detailed placement treated them here.
* Each setting was placed once. The proc_clk figures above show how far a single
  placement can move.
* The lane_lock output registers were neither measured nor placed.
* ``LANE_PORT_REGIONS=1`` must be given to every make call after placement,
  otherwise placement runs again without it. The check and its cases
  (``make test-lane-distance``) are not in make ci.

Afterwards
----------

Run r19 took the committed setting through the clock tree, routing and sign-off with
nothing else changed. The regions held: on the final database every register is
within 9.75 um of its pin (median 4.61 um), as at placement, and the placement was
byte-equal to the third column's. proc_clk's worst setup at SS came to +50.9 ps with
sign-off's parasitics, on the same edge FIFO read-data select, and the lane inputs no
longer hold the block's worst setup path. Sign-off passed. The switch has been on by
default since 87c83a8 (``LANE_PORT_REGIONS=0`` turns it off), and release 2.1 (run
r20) is laid out with it.
