Kluang-XCE integration notes
============================

Kluang-XCE is the crosstalk-aggressor correlation engine of the eight-lane
serial-data analyzer. The analyzer places two instances, one for each eight-lane
acquisition group. Each instance takes its group's lanes from the front end on
fe_clk, accumulates bins on proc_clk in fourteen ``fakeregfile_128x64`` SRAMs and is
read by the host over a 125 MHz register port. It is a hard block of 183.24 x
122.16 um in ASAP7, signed off flat at 941 ps (SS, 0.63 V, 100 C) in three modes
(func, shift, capture).

The layout handed over is release 2.1, run r20. It is a new layout of rtl/ at
commit 89851e3, which is 2.0's logic with LAYOUT_REVISION raised to 3, built from
synthesis to GDS with the lane port regions (``LANE_PORT_REGIONS=1``, now the
default). rtl/ carries design review changes DR-21 (a reset for the fe and proc clock
controllers) and DR-24 (the layout revision in PARAMS), and mends DR-25 and DR-26.
The lane port regions place every lane port register and its input buffer below the
register's pin, in one of 32 placement regions, before the scan chains are stitched,
so every lane port register now stands within 20 um of its pin (DR-22, see Port
budgets). 2.0's placement left 36 of them farther away. The chains are stitched in
another order than on 2.0, so 2.1 reads PARAMS 0x00000307 (see Layout revision). The
flow places 69 groups of spare cells (621 cells) in the clock tree stage, so they are
routed with the rest of the block, and none of them is used (see Spare cells).

After the fill, a hold ECO stage (``flow/hold_eco.tcl``) gives listed cells their RVT
twins, which have the same footprint and pins, so nothing is placed or routed again.
The first sign-off of r20 found the read enable of the SRAM in slot 6, bank B
(``u_proc_core.g_slot[6].u_bank_b.u_sram.u_macro/ren_in``) 1.8 ps short of hold at
FF, and the stage now swaps that path's inverter and launching flop. The layout
handed over is the one after the stage, and every other r20 figure here is measured
on it.

r20 ran in a clean clone of the repository with an empty build folder. Sign-off with
``signoff/kluang_xce.toml`` gave SIGNOFF PASS with 29 checks passed and five not
applicable. [frozen] is one of those five, because every cell and mask of 2.1 is new,
and [record] only wrote the run's figures. A release sign-off (``--release``) of the
same build gave SIGNOFF PASS with 30 checks passed, [record] among them. ``make
check-views-sdc`` and ``make check-views-lib`` failed in shift mode at SS and FF (see
Open points). A second build from another clean clone gave the same GDS, netlist
and SPEF.
Run r19 took the same flow through sign-off at LAYOUT_REVISION 2 and was not
released. Releases 1.1 to 1.3 were ECOs that started from the routed 1.0.1 layout and
added DR-21, the spare cells and DR-24 in turn.

Figures here come from r20 unless a sentence names another run. The points still
open that concern the top are given at the end.

Hand-off views
--------------

``make views`` builds the views of the final layout into
``build/kluang_xce/views``. It runs no flow stage and stops if the final layout is
missing. ``make views-update`` runs it and then copies the small views into
``views/``, where they are committed. Sign-off's rebuilt check holds every
committed copy to the build, and on r20 all fourteen matched. views/ holds the views
of the release handed over. Those of earlier releases stand at their release
commits.

.. list-table:: Views of r20
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``kluang_xce.gds`` and its ``kluang_xce.gds.sha256``
     - The final layout
   * - LEF abstract
     - ``views/kluang_xce.lef``
     - Outline, signal pins on their layers and edges, routing obstructions on M1
       to M7, VDD and VSS pins on M9
   * - Liberty, func, shift and capture at SS, TT and FF
     - ``views/kluang_xce_<mode>_<corner>.lib``, nine files
     - Timing model of the routed block in one mode at one corner (see Timing
       models)
   * - SPEF, SS, TT and FF
     - ``kluang_xce_ss.spef``, ``kluang_xce_tt.spef``, ``kluang_xce_ff.spef``
     - One extraction of the routed block, written once for each corner because
       the platform has a single rule set
   * - Netlist
     - ``kluang_xce.v`` and ``kluang_xce_scan_chains.rpt``
     - The final scan-inserted netlist and its chain order
   * - SDC, func, shift and capture
     - ``views/kluang_xce_func.sdc``, ``views/kluang_xce_shift.sdc``,
       ``views/kluang_xce_capture.sdc``
     - One standalone file per mode, every exception with its reason as a comment
   * - Lane pin order
     - ``views/kluang_xce_lane_pins.csv``
     - Every lane-bus pin with its lane, field, bit, layer and position

Files named without ``views/`` are in the build folder only. The GDS view is the
final GDS with its date records set to zero, so its digest does not depend on when it
was written. The top can check the copies it receives against these digests.

.. list-table:: SHA-256 of the r20 views
   :header-rows: 1

   * - File
     - SHA-256
   * - ``kluang_xce.gds``
     - ``e17136f0d3790491ec026e22ca4f9139fd76ca1d37cd9265ddc850e16ac9921c``
   * - ``kluang_xce.v``
     - ``a718a712df90970bbe23d103d1e7ff9e0a20b033b7c49bec109d2854cef43528``
   * - ``kluang_xce_ss.spef``, ``kluang_xce_tt.spef``, ``kluang_xce_ff.spef``
     - ``ec14fac34b26af0f67609e9675b8938881e92e97183c743fa31393d06bd935f9``

The netlist digest is also written at the head of each SDC view, so a view can be
matched to the layout it was made for.

Sign-off counts every port budget from the mean clock arrival at the block's
registers, which its SDC computes at run time (see Clocks). The SDC views keep that
reference as ``-reference_pin`` on one register clock pin, the one nearest the mean
at every corner, and give the mean arrivals at SS, TT and FF as comments. A single
number would be right at one corner only, because the mean differs by corner. The
top's timer must therefore accept ``-reference_pin`` on ``set_input_delay`` and
``set_output_delay``, as OpenSTA does. Times in the views are in ps and
capacitances in fF, as in the ASAP7 libraries.

.. list-table:: Reference pins of the SDC views, r20
   :header-rows: 1

   * - Clock
     - Modes
     - Register clock pin
     - Off the mean, at most (ps)
   * - fe_clk
     - func, capture
     - ``u_fe_core.u_lane_port.port_data[39]$_DFF_P_/CLK``
     - 0.27
   * - proc_clk
     - func, capture
     - ``u_proc_core.g_slot[5].u_bank_b.data_word[1]$_DFF_P_/CLK``
     - 0.10
   * - host_clk
     - func
     - ``u_host.state[4]$_DFF_P_/CLK``
     - 0.32
   * - scan_clk
     - shift
     - ``u_proc_core.g_slot[4].u_bank_a.older_word[9]$_DFF_P_/CLK``
     - 2.55
   * - scan_clk
     - capture
     - ``u_host.host_rdata[28]$_SDFF_PN0_/CLK``
     - 0.09

In func mode scan_clk reaches no register, so its budgets count from its edge at
the port. The pins change with every layout, and all five changed from 2.0 to 2.1
although the logic differs only in LAYOUT_REVISION. The views must therefore be
taken from the same run as the netlist and SPEF they are used with.

``make check-views-sdc`` times each SDC view on the final layout with sign-off's
libraries and parasitics and compares the slack with sign-off's, allowing 1 ps. On
r20 the check failed in shift mode at SS and FF. In func and capture at every corner,
and in shift at TT, every sign-off endpoint (34,138 to 34,210 in each mode and
corner) came within 1 ps, the widest difference being 0.854 ps (shift, TT).

.. list-table:: make check-views-sdc on r20, shift mode
   :header-rows: 1

   * - Corner
     - Endpoints off by more than 1 ps
     - Widest difference (ps)
     - Worst hold, sign-off (ps)
     - Worst hold, view (ps)
   * - SS
     - 1,170 of 34,210
     - 4.590
     - 26.705
     - 31.295
   * - FF
     - 1,165 of 34,210
     - 2.257
     - 3.834
     - 2.537

The differences lie on the paths through the ports, which in shift mode all count
their budgets from the scan_clk reference pin. Sign-off chooses that pin again at
each corner, while the view names one pin for all three. On r20 the shift view's pin
is 2.55 ps off the mean scan_clk arrival at SS and 1.78 ps at FF. At SS the view's
worst hold slack is therefore 4.6 ps more optimistic than sign-off's (whose worst is
on the input ``acq_stop``), and its output hold slack as much more pessimistic. At FF
the view's worst hold is 1.3 ps more pessimistic than sign-off's. Sign-off itself met
hold on every one of these paths. The margin to the tolerance depends on how close a
register happens to sit to the mean on each layout, and 2.0 missed in the same way
(see Open points).

Clocks
------

The four clocks are asynchronous to each other. fe_clk and proc_clk each pass
through a clock controller beside their pin, which ORs a functional and a scan gate,
and the tree is built from the controller's output. host_clk has the same two-gate
switch. In shift and capture the host switch passes scan_clk. Outside scan_mode the
host reset opens the switch's functional gate, so host_clk reaches the host domain
from its first edge after power-on, whatever state the switch starts in. The fe and
proc controllers do the same on their own domain's reset (from release 1.1).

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

.. list-table:: Insertion delay and skew, r20 own clock tree check
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Skew (ps)
   * - fe_clk
     - SS
     - 3,670
     - 260.5
     - 237.7
     - 22.8
   * - fe_clk
     - FF
     - 3,670
     - 165.2
     - 144.0
     - 21.2
   * - proc_clk
     - SS
     - 4,233
     - 302.2
     - 254.1
     - 48.1
   * - proc_clk
     - FF
     - 4,233
     - 194.5
     - 151.2
     - 43.3

The sinks include the spare flops, each on the clock of its nearest scan flop. The
latest proc_clk sink at both corners is an SRAM clock pin
(``u_proc_core.g_slot[0].u_bank_a.u_sram.u_macro/wclk``), which sees proc_clk at
302.2 ps at SS on sign-off's parasitics as well (OpenSTA in sign-off's func session
at SS on r20). Its load comes from the typical-only SRAM view, so the proc_clk
figures are estimates. Each controller's own twelve registers (pulse counter and
synchronizers), which the clock reaches ahead of the gates, are not counted. They are
placed beside their clock buffer, and the latest of them sees fe_clk at 47.1 ps (SS)
and 25.1 ps (FF), and proc_clk at 65.2 ps and 34.3 ps.

Every port budget counts from the clock's mean arrival at the block's registers,
which sign-off computes as the mean, over the clock's registers, of the midpoint
between early and late arrival (SRAM pins not counted). The port registers lie
close to that mean.

.. list-table:: Mean register clock arrival, r20 sign-off
   :header-rows: 1

   * - Clock
     - Modes
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Port registers, farthest from the mean at SS
   * - fe_clk
     - func, capture
     - 227.8
     - 172.1
     - 140.8
     - 488 registers, within 9.5 ps
   * - proc_clk
     - func, capture
     - 244.3
     - 183.5
     - 149.7
     - 3 registers, within 4.4 ps
   * - host_clk
     - func
     - 161.3
     - 120.6
     - 97.8
     - 78 registers, within 3.4 ps
   * - scan_clk
     - shift
     - 333.4
     - 250.3
     - 203.5
     - 583 registers, within 32.0 ps
   * - scan_clk
     - capture
     - 303.8
     - 225.6
     - 181.3
     - 78 registers, within 2.3 ps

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
227.8 ps after the edge at the fe_clk pin at SS and 140.8 ps at FF. The 612 ps
are therefore only the front end's if its launching flops are clocked that late.
The chip's tree must deliver the front end's clock to its flops as late as fe_clk
reaches this block's port registers, that is, balanced against the block's
insertion delay and not against its pin. A front-end clock that arrives later takes
the difference out of the 612 ps. One that arrives earlier takes it out of the hold
margin, because the minimum input delay is 0 ps. ``lane_lock`` is timed against the
same reference. Each instance is balanced against its own group's front end.

Inside the block the 612 ps leave about 200 ps at SS from pin to port register, after
28 ps of uncertainty, 40 ps of SDFH setup, 15 ps of derate on the capture clock and
40 ps for a port register clocked early. On r20 the worst lane input at SS is
``lane_data[48]`` with 59.4 ps of setup slack, measured with OpenSTA in sign-off's
own func session at SS, and sign-off gives the output ``lane_lock[4]`` 107.6 ps. The
register of ``lane_data[48]`` stands 5.9 um from its pin. Of the 185 ps from pin to
register at SS, 148 ps are spent in two hold buffers (a BUFx2 and an HB4xp67) that
the flow's hold repair placed on the input. This lane input is also the block's worst
setup path in sign-off, in func and capture at SS. The worst path on proc_clk, an
edge FIFO read path (``u_edge_fifo.read_pointer[3]`` to ``u_edge_fifo.rd_data[43]``),
follows 0.7 ps behind with 60.1 ps. Func-mode hold was met at every corner, worst
+10.2 ps at FF on the D input of a bank pipeline register in proc
(``u_proc_core.g_slot[5].u_bank_b.oldest_word[22]``). The worst hold on an SRAM pin
is +13.7 ps at FF, on a write data input of slot 1, bank A
(``u_proc_core.g_slot[1].u_bank_a.u_sram.u_macro/wdata_in[23]``), measured with
OpenSTA in sign-off's func, shift and capture sessions at FF on the layout after the
hold ECO. The read enable that the ECO mended comes within 0.1 ps of it, at +13.7 ps.
Both figures rest on the typical-only SRAM view and are estimates.

The specification places port registers within 20 um of their pins (DR-22), and 2.1
meets this. Measured on r20's final database by the own lane distance check (as in
``make lane-distance``), from the centre of each lane input pin to the centre of its
port register along x and y, all 480 lane inputs are within 20 um, with a median of
4.62 um and the worst at 10.02 um (``lane_data[0]``). The flow holds each register
and its input buffer in a placement region below its pin from global placement on.
The front end's share of the cycle does not change.

The acquisition pins follow the same rule with 425 ps each way against proc_clk
(244.3 ps at SS). The chip's acquisition logic must be clocked as late as proc_clk
reaches the block's registers. ``acq_arm`` and ``acq_stop`` are sampled in every
proc_clk cycle, and ``acq_done`` is a level.

The register port has 3.6 ns of the 8 ns host_clk cycle in each direction. The host
raises ``host_req`` with ``host_addr``, ``host_write`` and ``host_wdata`` and holds
all four until ``host_ack``, which lasts one cycle and comes with ``host_rdata``.
It then drops ``host_req`` for at least one cycle. The transfer times, those of
configuration writes included, are given in the register map's section Register
port. ``host_rdata`` is 0 outside the ``host_ack`` cycle. The port has no
select input, so with two instances the top steers ``host_req`` to one of them, and
the two instances' ``host_rdata`` and ``host_ack`` can be ORed.

The scan ports have 4 ns of the 10 ns scan_clk cycle. ``scan_mode`` and ``scan_en``
are static in every mode and change only as the test protocol below allows.

The resets and the capture triggers are asynchronous. The path from ``fe_rst_n``,
``proc_rst_n``, ``scan_capture_fe`` and ``scan_capture_proc`` into the block's
synchronizers is bounded to 941 ps and that from ``host_rst_n`` to 8 ns, with no hold
check. The chip holds them for the lengths given under Test protocol and Resets.

Timing models
-------------

The Liberty views are timing models of the routed block, one for each mode and
corner, in ``views/kluang_xce_<mode>_<corner>.lib`` (for example
``views/kluang_xce_capture_ff.lib``). Each holds the library
``kluang_xce_<mode>_<corner>`` with the single cell ``kluang_xce``, so the top loads
the one model of the mode and corner it is timing. OpenROAD's ``write_timing_model``
writes each model from the final layout and its extraction in a session of its own,
with only that corner's libraries loaded. With several corners loaded, the fast
model would carry the slow clock-to-output and hide hold misses at the top.

A model takes the clocks and case analysis of its mode's SDC, so it has arcs only
where that mode times the block. Each arc relates to one of the clocks below.

.. list-table:: Arcs of the timing models
   :header-rows: 1

   * - Mode
     - fe_clk
     - proc_clk
     - host_clk
     - scan_clk
     - No arcs
   * - func
     - Lane bus, ``lane_lock``, ``fe_rst_n``, ``scan_capture_fe``
     - Acquisition pins, ``proc_rst_n``, ``scan_capture_proc``
     - Register port, ``host_rst_n``
     - 
     - ``scan_mode``, ``scan_en``, ``scan_in``
   * - shift
     - ``fe_rst_n``, ``scan_capture_fe``
     - ``proc_rst_n``, ``scan_capture_proc``
     - 
     - Every other signal pin, with ``fe_rst_n``, ``proc_rst_n`` and ``host_rst_n``
     - ``scan_mode``, ``scan_en``
   * - capture
     - Lane bus, ``lane_lock``, ``fe_rst_n``, ``scan_capture_fe``
     - Acquisition pins, ``proc_rst_n``, ``scan_capture_proc``
     - 
     - Register port, ``host_rst_n``
     - ``scan_mode``, ``scan_en``, ``scan_in``

Each ``scan_out`` bit relates to the clock of its chain's last register in that
mode. The supply pins VDD and VSS appear as pins without arcs, and so do the
``host_wdata`` bits that no register reads. The pins held by case analysis have no
arcs, so the top must hold them at the mode's values, as the SDC view does.

The top times a model under these rules.

* Every arc counts from the block's pin and holds the clock tree inside the block.
  The top's drivers add their own delay into each pin, whose capacitance in the
  model includes the block's wire to the first cell.
* That wire has resistance, which the top does not see. The input arcs are
  therefore matched to a BUFx2_ASAP7_75t_R at every input, the driver of the SDC
  views, and each output table to the SDC's 5 fF load at the pin. With another
  driver or load, part of the wire's shielding shows again at the pins with long
  wires. On the release 1.2 layout (r14), before this matching, it put ``acq_done``
  12 ps and ``lane_phase[44]`` 8 ps off the flat timing. This was not measured again
  on r20.
* The arcs carry the constraints' derates (5% on cells and nets, 10% on the SRAM),
  so the instance takes a late derate of 1.0. Each output has a single
  clock-to-output arc, the late one, so the instance takes the early cell delay
  derate that the model's header gives (0.839 to 0.863 in the r20 models), which
  makes hold on the outputs pessimistic.
* The SDC views count each budget from a register clock pin inside the block,
  which the model does not have. The top adds that pin's clock arrival to the budget
  (the late arrival to ``-max``, the early one to ``-min``) and counts it from the
  clock pin instead.
* The resets and capture triggers are bounded by ``set_max_delay
  -ignore_clock_latency``, but their arcs are setup arcs that include the clock
  tree. The top bounds them by the SDC view's figure less the clock's
  ``max_clock_tree_path`` in the model, which is pessimistic by the spread of the
  tree.
* A ``scan_out`` bit whose chain ends on fe_clk or proc_clk crosses to scan_clk in
  capture, under a bound that ignores clock latency, the reference pin's too. The
  top lowers that bound by the reference pin's late arrival, which its budget now
  holds. The arc holds the launching clock's tree, so the bound is pessimistic.

``make check-views-lib`` times each model in a minimal top, whose ports are wired
straight to the block's pins, with the mode's SDC view under the rules above. It
compares every port's worst setup and hold slack with a flat timing of the final
layout on sign-off's libraries and parasitics, and holds that flat timing to
sign-off's own worst slack, output slack and input paths. The tolerance is 1 ps
for both. Output hold and the bounded paths are one-sided, so there the model may
be pessimistic by any amount but optimistic by 1 ps at most. ``make
test-views-lib`` runs the check on bad models (an output arc 5 ps late, the capture
model under the func model's name, another corner's model, a header without the
early derate, a layout that sign-off did not time), each of which it must reject.

On r20 the check failed, in shift mode at SS and FF, and only on its comparison of
the flat timing with sign-off. That flat timing takes the shift view's budgets, so it
misses sign-off by the same amounts as ``make check-views-sdc`` (see Hand-off views).
At SS the flat timing was up to 4.590 ps from sign-off, with 602 of 1,004 input paths
more than 1 ps apart, and at FF up to 2.256 ps, with 592 of 996. The models
themselves matched the flat timing. Every port of the nine models came within 0.24 ps
of it, and the one-sided checks were pessimistic everywhere except for hold in func
and in capture at SS, where the model was at most 0.16 ps and 0.05 ps optimistic,
within the 1 ps allowed. In every other mode and corner the flat timing came within
0.85 ps of sign-off's.

.. list-table:: make check-views-lib on r20
   :header-rows: 1

   * - Mode
     - Corner
     - Port checks
     - Widest difference (ps)
     - Most optimistic one-sided (ps)
     - Flat against sign-off (ps)
   * - func
     - SS
     - 1,145
     - 0.24
     - +0.16
     - 0.80
   * - func
     - TT
     - 1,145
     - 0.14
     - -0.14
     - 0.30
   * - func
     - FF
     - 1,145
     - 0.17
     - -0.03
     - 0.36
   * - shift
     - SS
     - 1,169
     - 0.05
     - -0.07
     - 4.59 (fails)
   * - shift
     - TT
     - 1,169
     - 0.01
     - -0.21
     - 0.85
   * - shift
     - FF
     - 1,169
     - 0.09
     - -0.18
     - 2.26 (fails)
   * - capture
     - SS
     - 1,146
     - 0.24
     - +0.05
     - 0.80
   * - capture
     - TT
     - 1,146
     - 0.14
     - -0.80
     - 0.30
   * - capture
     - FF
     - 1,146
     - 0.11
     - -0.47
     - 0.36

Figures that rest on the SRAM come from its typical-only view with the 10% derate,
in every model and at every corner, so they are estimates (see SRAM model).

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
spread evenly over the middle 90% of the lane's eighth, about 0.34 um apart. Lane 0
starts at x = 1.164 um and lane 7 ends at x = 182.076 um. Every signal pin of r20 is
where it was in releases 2.0 and 1.3, because ``flow/pins.tcl`` has not changed. The
r20 lane pin-order table is byte-equal to 2.0's, and the pins of the r20 LEF match
2.0's pin for pin, so only the LEF's obstructions changed. The lane pin-order table
``views/kluang_xce_lane_pins.csv``, generated from the final database, is
authoritative, and the front end's lane outputs should follow it.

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
     - 2.7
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

Power on the workload (``test=workload``) is 164.6 mW per instance at TT (0.7 V),
about 235 mA, with fe_clk and proc_clk at 941 ps, host_clk at 8 ns and scan_clk
stopped. Activity was taken from 2,069 to 11,496 ns of the run on the final
netlist.

.. list-table:: Power on the workload, r20 sign-off
   :header-rows: 1

   * - Group
     - mW
   * - SRAMs (estimate)
     - 131.1
   * - Sequential
     - 14.3
   * - Clock network
     - 10.3
   * - Combinational
     - 9.0
   * - Total
     - 164.6

The SRAM figure is 82.1 mW from the typical-only Liberty view plus 49.0 mW that
the specification charges to the fourteen SRAMs (3.5 mW each), so the total is an
estimate. Leakage is 1.9 mW of the total.

Static IR drops of the levels add. The specification gives this block 3% of the
supply per rail, and the chip's budget must leave room for that on top of its own
drop to the block's M9 pins. r20 sign-off measured 1.64% (11.5 mV) on VDD and
1.53% (10.7 mV) on VSS, both within the 3% and both worst over the SRAM of slot 0,
bank B (``u_proc_core.g_slot[0].u_bank_b.u_sram.u_macro``, near x = 21.9 um,
y = 103 um). The drop rests on the 3.5 mW charged to each SRAM and is an estimate.
Sign-off fed VDD over its 16 M9 pin shapes and VSS over its 17 as ideal
supplies along their whole length, because the configuration names no feed points.
No bump positions were assumed. The top must therefore join every M9 strap. A strap
fed only at some points adds drop along the strap that these figures do not contain.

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
and the next pair needs the trigger to fall and rise again. ``fe_rst_n`` and
``proc_rst_n`` stay high from the end of shift to the end of capture, because a low
one blocks its controller's capture pulses.

The eight chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold all 8,009 scan
flops. Each flop passes its inverted output to the next, so a chain of odd length
returns its data inverted. The table is from r20's own scan shift check, which
shifted through all eight chains on the final netlist, and agrees with the views'
chain-order report.

.. list-table:: Scan chains, r20
   :header-rows: 1

   * - Chain
     - Flops
     - Clock trees, in shift order
     - Lockup latch
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 3
     - 1,001 each
     - proc
     - 
     - inverted
   * - 4
     - 1,001
     - proc (142), then fe (859)
     - ``scan_lockup_4_0``
     - inverted
   * - 5, 6
     - 1,001 each
     - fe
     - 
     - inverted
   * - 7
     - 1,002
     - fe (782), then host (220)
     - ``scan_lockup_7_1``
     - not inverted

The lockup latches (DLLx1) stand where a chain passes from one clock tree to the
next. Each is clocked by the tree that the chain leaves and is open while that clock
is low, so the first flop of the next tree takes the bit half a scan_clk period
later. The order of every flop on each chain is in the views' chain-order report
``kluang_xce_scan_chains.rpt``, written from r20's final database, and belongs to the
delivered netlist. The chain lengths and clock segments are those of 2.0, but the
order is not, because 2.1 stitches the chains after the lane port registers have been
moved below their pins. Scan patterns made for 2.0 therefore do not apply to 2.1, and
the test program picks them by LAYOUT_REVISION (see Layout revision). The
controllers' pulse counters and synchronizers and the reset synchronizer flops are
not on any chain.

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
       from the five words that follow the load. No arm is accepted until fe and
       proc hold it.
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
       configuration goes to fe and proc, and no arm is accepted until fe and proc
       hold it.

A reset takes effect through its synchronizer's asynchronous assertion and the
pipeline behind it, so the domain's outputs follow it within five cycles of the
domain's clock port after the reset port falls (``lane_lock`` takes five,
``acq_done`` and the host outputs three). In those cycles ``host_ack`` can still
complete a transfer that was pending, also at power-on, where it may start high.
Each domain's reset also opens the functional gate of its clock controller or
switch (see Clocks), so the domain is clocked from the first edge of its clock port
after power-on and the bound above holds at power-on too. From release 1.1 the fe
and proc controllers take this reset on the asynchronous set and reset pins of their
gate registers. Sign-off times recovery and removal there (recovery +763 ps at SS,
removal +25.3 ps at FF). In 100 random power-on states of the final netlist
(``scripts/reset_start.sh``), ``lane_lock`` held its reset value from the fifth
fe_clk edge and ``acq_done`` from the third proc_clk edge.

The register port accepts no transfer to logic that is in reset. ``host_ack`` stays
low until that reset has ended on both sides of every crossing the request uses,
unless fe or proc answered the request before its reset (the register map's section
Requests that meet).

Layout revision
---------------

PARAMS[11:8] holds LAYOUT_REVISION (the register map's section on PARAMS). It reads 3
on release 2.1, 2 on 2.0, 1 on 1.3 and 0 on every earlier layout, where the bits were
reserved. The register map's section Layout revision raises it for a layout that
changes the logic or that a host must tell apart. 2.1 keeps 2.0's logic apart from
this field, but its scan chains run in another order (see Test protocol), so a test
program must know which of the two it is testing. The test program reads ID and
PARAMS first, which give 0x4B584345 and 0x00000307 on 2.1 (0x00000207 on 2.0 and
0x00000107 on 1.3), and picks its scan patterns by the revision. The own revision
check read both values from r20's final netlist.

Spare cells
-----------

The block carries 69 groups of spare cells for metal-only fixes (the specification's
section Spare cells), 621 cells in all. From 2.0 on the clock tree stage places them
at their grid points once the tree is built and repaired, with every other cell
locked (``flow/spare_groups.tcl``), so they are routed with the rest of the block.
Each group holds one NAND2x1, NOR2x1, INVx2, BUFx6f, AOI21x1, OAI21x1, DFFHQNx1,
TIELOx1 and TIEHIx1, all LVT, named ``spare_<type>_r<row>_c<col>`` after its grid
point (for example ``spare_nand2_r2_c4``). Every input of a group is on its tie net
``spare_tie_r<row>_c<col>``, driven by the group's TIELO, and every output is open.
The spare flop's CLK is on the leaf net of the nearest scan flop, so it is a clocked
register with a constant D and not on a scan chain.

The spares are in the netlist, the LEF's obstructions, the SPEF and the GDS. Their
outputs have no load, so the top's flow must keep them: no removal of unloaded cells
and no buffering or sizing inside the block. They carry dont_touch in the block's
database only, since the netlist carries no such attribute.

No spare is used in 2.1, because DR-24 is in rtl/ from 2.0 on. The spare check finds
all 69 groups with their 621 spares unused, and an unused spare of every type within
30 um of every register with any one group used up. On r20 the worst case is
28.78 um, a TIEHI for ``u_fe_core.u_lane_port.port_data[9]`` in the south-west
corner. For the other types it is 25.25 to 28.30 um, every one of them at a lane port
register on the south edge.

SRAM model
----------

The only view of ``fakeregfile_128x64`` is the ASAP7 platform's typical one (0.7 V,
25 C). It serves SS and FF as well, and the constraints derate its delays and its
setup and hold checks by 10% at both corners. At SS its clock-to-output is 218 ps in
the view and 240 ps with the derate. Every figure that rests on the SRAM is therefore
an estimate. That includes timing of the bank paths (the worst hold on an SRAM pin is
+13.7 ps at FF, on a write data input), the proc_clk insertion delay and skew (an SRAM
clock pin is the latest sink), the power of the SRAMs and the IR drop, which is worst
over an SRAM. The block's worst setup and hold paths do not touch an SRAM. The kit's
behavioural model of the SRAM has other pins and other write behaviour, so the top's
simulations must compile the project's model (``rtl/macros/fakeregfile_128x64.v``)
instead.

Open points
-----------

Two points remain open at r20 that concern the top. One extraction stands for SS, TT
and FF because the platform has a single rule set, so only the cell delays differ
between the corners, in the SPEF views and in the timing models alike.

``make check-views-sdc`` and ``make check-views-lib`` fail on r20 in shift mode, by
up to 4.59 ps at SS and 2.26 ps at FF, because the shift view counts its budgets from
one scan_clk pin that sits up to 2.55 ps off the mean (see Hand-off views). 2.0
missed in the same mode for the same cause (up to 1.194 ps at SS). Until the views
count from a reference that holds at every corner, the top must allow for these
differences when it times the block's ports in shift mode with the views. In func and
capture mode both checks pass at every corner. Every lane port register stands within
20 um of its pin, so DR-22 is met.
