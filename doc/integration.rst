Kluang-XCE integration notes
============================

Kluang-XCE is the crosstalk-aggressor correlation engine of the eight-lane
serial-data analyzer. The analyzer places two instances, one for each eight-lane
acquisition group. Each instance takes its group's lanes from the front end on
fe_clk, accumulates bins on proc_clk in fourteen ``fakeregfile_128x64`` SRAMs and is
read by the host over a 125 MHz register port. It is a hard block of 183.24 x
122.16 um in ASAP7, signed off flat at 941 ps (SS, 0.63 V, 100 C) in three modes
(func, shift, capture).

Figures here come from run r08 (commit 2d78406, the whole layout and sign-off run)
and name the check that made them. r08 is not signed off. The misses that concern
the top are listed at the end.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/<work>/views``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The final layout
   * - LEF abstract
     - Outline, signal pins on their layers and edges, routing obstructions on M1
       to M7, VDD and VSS pins on M9
   * - Liberty, SS, TT and FF
     - Written from the routed block with its extracted parasitics, one session per
       corner
   * - SPEF, SS, TT and FF
     - Extracted parasitics of the routed block
   * - Netlist
     - The final scan-inserted netlist, with a report of the chain order
   * - SDC, func, shift and capture
     - One standalone file per mode. Every exception carries its reason as a
       comment, and the mean clock arrivals that the sign-off SDC computes at run
       time are written out as numbers, so the files read in any timer.

The LEF, the Liberty files, the SDCs and the lane pin-order table are also
committed in ``views/``.

Clocks
------

The four clocks are asynchronous to each other. fe_clk and proc_clk each pass
through a clock controller beside their pin, which ORs a functional and a scan gate,
and the tree is built from the controller's output. host_clk has the same two-gate
switch. In shift and capture the host switch passes scan_clk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Driven by
     - Reaches
   * - fe_clk
     - South edge, middle, M5
     - 941 ps timed, runs from 531 MHz (1,883 ps) to 1,062.5 MHz
     - The group's front-end CDR
     - Lane port, checkers, crossbar, aligners, FIFO write side
   * - proc_clk
     - North edge, middle, M5
     - 941 ps
     - System PLL
     - FIFO read side, banks and SRAMs, acquisition control, readout
   * - host_clk
     - West edge, M4
     - 8 ns
     - Host
     - Register port, configuration, crossings
   * - scan_clk
     - West edge, M4
     - 10 ns
     - Test controller
     - Every register in shift, the host domain in capture

The constraints use a setup uncertainty of 28.23 ps on fe_clk and proc_clk, 240 ps
on host_clk and 300 ps on scan_clk, 8 ps of hold uncertainty on all four and 5%
early and late derates. fe_clk stops while a lane has no signal. The block
tolerates that, and a host access to an fe register then waits until fe_clk runs
again.

The insertion delay below runs from the clock pin through the controller to every
register and SRAM clock pin behind it. It is the latest arrival with the 5% late
derate, in func mode, on the flow's extracted parasitics. The specification allows
350 ps of insertion delay and 80 ps of skew in each domain.

.. list-table:: Insertion delay and skew, r08 own clock tree check
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Skew (ps)
   * - fe_clk
     - SS
     - 3,646
     - 258.7
     - 234.9
     - 23.7
   * - fe_clk
     - FF
     - 3,646
     - 160.4
     - 141.7
     - 18.7
   * - proc_clk
     - SS
     - 4,189
     - 302.2
     - 250.1
     - 52.1
   * - proc_clk
     - FF
     - 4,189
     - 195.8
     - 149.1
     - 46.7

The latest proc_clk sink at both corners is an SRAM write clock pin, whose load
comes from the typical-only SRAM view, so the proc_clk figures are estimates. Each
controller's own twelve registers (pulse counter and synchronizers), which the
clock reaches ahead of the gates, are not counted. They see fe_clk at 60.9 ps (SS)
and 39.1 ps (FF), and proc_clk at 86.4 ps and 55.6 ps.

Every port budget counts from the clock's mean arrival at the block's registers,
which sign-off computes as the mean, over the clock's registers, of the midpoint
between early and late arrival (SRAM pins not counted). The port registers lie
close to that mean.

.. list-table:: Mean register clock arrival, r08 sign-off
   :header-rows: 1

   * - Clock
     - Modes
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port registers, farthest from the mean at SS
   * - fe_clk
     - func, capture
     - 229.1
     - 173.0
     - 141.3
     - 488 registers, within 9.8 ps
   * - proc_clk
     - func, capture
     - 243.3
     - 182.6
     - 148.8
     - 3 registers, within 4.8 ps
   * - host_clk
     - func
     - 159.9
     - 119.7
     - 97.0
     - 78 registers, within 5.1 ps
   * - scan_clk
     - shift
     - 334.8
     - 251.0
     - 203.9
     - 582 registers, within 20.7 ps
   * - scan_clk
     - capture
     - 327.0
     - 242.5
     - 194.5
     - 78 registers, within 2.9 ps

The chip's clock tree should treat each clock pin of the block as a sink that
already carries this insertion delay. A Liberty view of the block times its arcs
from the clock pin, so the insertion delay is inside them.
What the tree has to balance is the front end's flops against this block's port
registers, not against its fe_clk pin.

Port budgets
------------

Every input is timed as driven by a BUFx2_ASAP7_75t_R and every output as loaded
with 5 fF. Delays are in ps, against the mean arrival of the named clock given
above, and are the same at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Max
     - Min
     - Modes
   * - ``lane_data``, ``lane_edge``, ``lane_tie``, ``lane_amp``, ``lane_phase``,
       ``lane_valid`` (480 bits)
     - in
     - fe_clk
     - 612
     - 0
     - func, capture
   * - ``lane_lock[7:0]``
     - out
     - fe_clk
     - 612
     - 0
     - func, capture
   * - ``acq_arm``, ``acq_stop``
     - in
     - proc_clk
     - 425
     - 0
     - func, capture
   * - ``acq_done``
     - out
     - proc_clk
     - 425
     - 0
     - func, capture
   * - ``host_addr``, ``host_wdata``, ``host_write``, ``host_req``
     - in
     - host_clk
     - 3,600
     - 0
     - func
   * - ``host_rdata``, ``host_ack``
     - out
     - host_clk
     - 3,600
     - 0
     - func
   * - Register port, in and out
     - 
     - scan_clk
     - 4,000
     - 0
     - capture
   * - Lane, acquisition and register ports, in and out
     - 
     - scan_clk
     - 4,000
     - 0
     - shift
   * - ``scan_in[7:0]``, ``scan_mode``, ``scan_en``
     - in
     - scan_clk
     - 4,000
     - 0
     - all
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - 4,000
     - 0
     - all

The input delay of 612 ps on the lane bus is the front end's share of the fe_clk
cycle at SS. It covers the front end's clock-to-output, logic and wire up to the
block's pin, and counts from the fe_clk edge as it reaches this block's registers,
229.1 ps after the edge at the fe_clk pin at SS and 141.3 ps at FF (r08). The 612 ps
are therefore only the front end's if its launching flops are clocked that late.
The chip's tree must deliver the front end's clock to its flops as late as fe_clk
reaches this block's port registers, that is, balanced against the block's
insertion delay and not against its pin. A front-end clock that arrives later takes
the difference out of the 612 ps. One that arrives earlier takes it out of the hold
margin, because the minimum input delay is 0 ps. ``lane_lock`` is timed against the
same reference. Each instance is balanced against its own group's front end.

Inside the block the 612 ps leave about 200 ps at SS from pin to port register,
after 28 ps of uncertainty, 40 ps of SDFH setup, 15 ps of derate on the capture
clock and 40 ps for a port register clocked early. Port registers stand within
20 um of their pins. r08 met this with 38.8 ps of setup slack at SS on
``lane_valid[7]``, the block's worst setup path, and with 82.6 ps on the output
``lane_lock[4]``. Func-mode hold was met at every corner, worst +6.9 ps at FF.

The acquisition pins follow the same rule with 425 ps each way against proc_clk
(243.3 ps at SS). The chip's acquisition logic must be clocked as late as proc_clk
reaches the block's registers. ``acq_arm`` and ``acq_stop`` are sampled in every
proc_clk cycle, and ``acq_done`` is a level.

The register port has 3.6 ns of the 8 ns host_clk cycle in each direction. The host
raises ``host_req`` with ``host_addr``, ``host_write`` and ``host_wdata`` and holds
all four until ``host_ack``, which lasts one cycle and comes with ``host_rdata``.
It then drops ``host_req`` for at least one cycle. A transfer takes 2 host_clk
cycles inside the host domain and up to 12 into fe or proc while that domain's
clock runs. ``host_rdata`` is 0 outside the ``host_ack`` cycle. The port has no
select input, so with two instances the top steers ``host_req`` to one of them, and
the two instances' ``host_rdata`` and ``host_ack`` can be ORed.

The scan ports have 4 ns of the 10 ns scan_clk cycle. ``scan_mode`` and ``scan_en``
are static in every mode and change only as the test protocol below allows.

The resets and the capture triggers are asynchronous. The path from ``fe_rst_n``,
``proc_rst_n``, ``scan_capture_fe`` and ``scan_capture_proc`` into the block's
synchronizers is bounded to 941 ps and that from ``host_rst_n`` to 8 ns, with no hold
check. The chip holds them for the lengths given under Test protocol and Resets.

Pin placement
-------------

Pins sit on the die edge on their layer's routing tracks (0.048 um pitch from
0.012 um), 0.024 x 0.096 um each. The block expects its front end to the south and
the register port and test controller to the west.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - South
     - M5
     - The lane bus, lane 0 at the west end and lane 7 at the east end, each lane
       in its own eighth of the edge (22.9 um). fe_clk at the middle, x = 91.644 um.
   * - North
     - M5
     - proc_clk at the middle, x = 91.644 um
   * - West
     - M4
     - From south to north, about 1 um apart (y = 6.108 to 116.076 um):
       ``scan_in[0]``, ``scan_out[0]`` and so on to ``scan_out[7]``, ``scan_en``,
       ``scan_mode``, ``scan_capture_fe``, ``scan_capture_proc``, ``scan_clk``,
       ``fe_rst_n``, ``host_clk``, ``host_rst_n``, ``host_req``, ``host_write``,
       ``host_ack``, ``host_addr[0]`` to ``[15]``, ``host_wdata[0]`` to ``[31]``,
       ``host_rdata[0]`` to ``[31]``, ``proc_rst_n``, ``acq_arm``, ``acq_stop``,
       ``acq_done``
   * - East
     - 
     - None
   * - Core
     - M9
     - VDD and VSS straps (see Supply)

Each lane's 61 pins run from west to east as ``lane_data[32i]`` to ``[32i+31]``,
``lane_edge[5i]`` to ``[5i+4]``, ``lane_tie[8i]`` to ``[8i+7]``, ``lane_amp[8i]`` to
``[8i+7]``, ``lane_phase[6i]`` to ``[6i+5]``, ``lane_valid[i]`` and ``lane_lock[i]``,
spread evenly over the middle 90% of the lane's eighth, about 0.34 um apart. In r08
lane 0 starts at x = 1.164 um and lane 7 ends at x = 182.076 um. The lane pin-order
table in ``views/``, generated from the final database, is authoritative, and the
front end's lane outputs should follow it.

Supply
------

The block has one supply pair. VDD and VSS are pins on M9, as 16 VDD and 17 VSS
straps of 1.6 um at a 10.8 um pitch, each running the full core height (y = 2.151
to 119.889 um). Each VDD strap has a VSS strap 2.0 um to its west, the first VSS
strap at x = 4.44 um and the first VDD strap at x = 6.44 um. Signals are routed on
M2 to M7 and the block's own mesh uses M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Follow-pins on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps, also over the SRAMs
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Straps
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - Mesh
   * - M9
     - vertical
     - 1.6
     - 10.8
     - Mesh and block pins
   * - M5 over each SRAM
     - vertical
     - 0.12
     - 2.0
     - Picks up the SRAM's M4 supply stripes and joins M6

Power on the workload (``test=workload``) is 164.5 mW per instance at TT (0.7 V),
about 235 mA, with fe_clk and proc_clk at 941 ps, host_clk at 8 ns and scan_clk
stopped. Activity was taken from 2,069 to 11,496 ns of the run on the final
netlist.

.. list-table:: Power on the workload, r08 sign-off
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate)
     - 131.1
   * - Sequential
     - 14.1
   * - Clock network
     - 10.3
   * - Combinational
     - 9.0
   * - Total
     - 164.5

The SRAM figure is 82.1 mW from the typical-only Liberty view plus 49.0 mW that
the specification charges to the fourteen SRAMs (3.5 mW each), so the total is an
estimate. Leakage is 1.9 mW of the total.

Static IR drops of the levels add. The specification gives this block 3% of the
supply per rail, and the chip's budget must leave room for that on top of its own
drop to the block's M9 pins. r08 sign-off measured 3.41% (23.9 mV) on VDD, at the
SRAM row's clock buffer ``clkbuf_sram_15`` near the north edge (102.0, 118.0 um), which
misses the 3%, and 2.36% (16.5 mV) on VSS. Sign-off fed VDD over its 16 M9 pin shapes
and VSS over its 17 as ideal supplies along their whole length, because the
configuration names no feed points. No bump positions were assumed. The top must
therefore join every M9 strap. A strap fed only at some points adds drop along the
strap that these figures do not contain.

Test protocol
-------------

Each clock controller selects its clocks from ``scan_mode`` and ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - fe_clk, proc_clk and host_clk
   * - shift
     - 1
     - 1
     - scan_clk at every register
   * - capture
     - 1
     - 0
     - Two fe_clk or proc_clk pulses per trigger, scan_clk in the host domain

The test controller changes ``scan_mode`` and ``scan_en`` only while scan_clk is low,
and holds scan_clk low for at least 60 ns before and after each change. That covers
two synchronizer stages and the gate and status flop of the slowest clock, host_clk.
In scan_mode the reset ports drive every domain's reset directly, and the controller
changes them only while the clocks are stopped. A capture pattern runs as follows.

1. Shift the pattern in (``scan_mode`` = 1, ``scan_en`` = 1, scan_clk at 10 ns).
2. With scan_clk low, lower ``scan_en`` and wait 60 ns.
3. Raise ``scan_capture_fe`` or ``scan_capture_proc`` for at least 20 ns. The
   controller issues a launch and a capture pulse at the functional period within
   10 functional cycles of the rise. For the host domain, give one scan_clk pulse
   instead.
4. Lower the trigger, wait 60 ns, raise ``scan_en``, wait 60 ns and shift out.

The two pulses come from the functional clock, so fe_clk and proc_clk must run at
their functional period during capture. One rising edge of a trigger gives one pair,
and the next pair needs the trigger to fall and rise again.

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold all 8,006 scan
flops. Each flop passes its inverted output to the next, so a chain of odd length
returns its data inverted. The table is from r08's own scan shift check, which
shifted through all eight chains on the final netlist.

.. list-table:: Scan chains, r08
   :header-rows: 1

   * - Chain
     - Flops
     - Clock trees, in shift order
     - Lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0
     - 1,000
     - proc
     - 
     - not inverted
   * - 1, 2, 3
     - 1,001 each
     - proc
     - 
     - inverted
   * - 4
     - 1,000
     - proc (141), then fe (859)
     - ``scan_lockup_4_0``
     - not inverted
   * - 5, 6
     - 1,001 each
     - fe
     - 
     - inverted
   * - 7
     - 1,001
     - fe (782), then host (219)
     - ``scan_lockup_7_1``
     - inverted

The lockup latches (DLLx1) stand where a chain passes from one clock tree to the
next. Each is clocked by the tree that the chain leaves and is open while that clock
is low, so the first flop of the next tree takes the bit half a scan_clk period
later. The chain order of r08 is in the flow's scan chain report, and the views'
chain-order report belongs to the delivered netlist. The controllers' pulse counters
and synchronizers and the reset synchronizer flops are not on any chain.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer
of its own domain. The clocks must run while a reset is asserted. 32 ns is four
host_clk cycles, 17 fe_clk cycles at 531 MHz and 34 proc_clk cycles, and any longer
pulse behaves the same.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``fe_rst_n``
     - 32 ns
     - Clears the lane port, checkers, crossbar, aligners, the fe configuration copy
       and the FIFO write side, and the lane bus is ignored. The FIFO is emptied by
       its handshake and a running acquisition ends as ABORTED. After release the
       host domain sends the whole configuration again, and no victim edge is taken
       from the five words that follow the load.
   * - ``proc_rst_n``
     - 32 ns
     - Clears acquisition control, status, counts, bank pipelines and readout. The
       SRAM contents are kept but are unknown until the next clear. ``acq_arm`` is
       ignored and ``acq_done`` is 0. The FIFO is emptied by its handshake. After
       release the configuration is sent again and CONFIG_READY follows.
   * - ``host_rst_n``
     - 32 ns
     - Returns every host register to its default and ends a running acquisition
       as ABORTED. The port gives no ``host_ack`` in reset. After release the default
       configuration goes to fe and proc, and no arm is accepted until proc holds it.

The register port accepts no transfer to logic that is in reset. ``host_ack`` stays
low until that reset has ended on both sides of every crossing the request uses.

SRAM model
----------

The only view of ``fakeregfile_128x64`` is the ASAP7 platform's typical one (0.7 V,
25 C). It serves SS and FF as well, and the constraints derate its delays and its
setup and hold checks by 10% at both corners. At SS its clock-to-output is 218 ps in
the view and 240 ps with the derate. Every figure that rests on the SRAM is
therefore an estimate. That includes timing of the bank paths, the proc_clk
insertion delay and skew (the latest sinks are SRAM clock pins), the power of the
SRAMs and the IR drop. The kit's behavioural model of the SRAM has other pins and
other write behaviour, so the top's simulations must compile the project's model
(``rtl/macros/fakeregfile_128x64.v``) instead.

Open at r08
-----------

r08 ended with SIGNOFF FAIL. These misses concern the top.

* Hold in capture at FF misses by 0.98 ps at one endpoint, ``host_addr[3]``.
* Static IR drop on VDD is 3.41% against the specification's 3%.
* Gate-level simulation of the final netlist from one of its four start states
  shows one ``host_ack`` pulse at 29.3 ns, during the power-on host reset. It has
  not been traced, so the top should not rely on ``host_ack`` staying low in that
  reset yet.
* Clock slew at TT is 72.3 ps against 60 ps on ten registers of the proc clock
  controller, and four placement buffer inputs reach 323.5 ps against 320 ps at SS
  and FF.
