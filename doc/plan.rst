Kluang-XCE design plan
======================

Kluang-XCE is the crosstalk-aggressor correlation engine of an eight-lane
serial-data analyzer. It takes eight recovered lanes from the front end on fe_clk,
picks one victim lane and ``AGGRESSORS`` aggressor slots, and at every marked victim
edge forms a 7-bit bin index for each slot from the aggressor's recent transitions
and its phase relative to the victim. The indexes cross into proc_clk through a FIFO,
where two banks per slot accumulate the victim's count, TIE, amplitude and TIE
squared in each bin. The host reads the bins over the register port and solves the
per-aggressor bounded uncorrelated jitter and crosstalk coefficients itself.

The block is one level, signed off flat in ASAP7 at 941 ps (SS, 0.63 V, 100 C) in
three modes (func, shift, capture). ``AGGRESSORS`` is 7, which gives 14 two-port
SRAMs (``fakeregfile_128x64``). The trial placement at 6 gave 39,692 placed cells
(run r01) and the one at 7 gave 43,445 (run r02), the nearest to the planned 50,000
within the allowed 4 to 7. Ports and registers are in the interface description. This
page fixes how the block works inside.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Clock
     - Work
   * - F0
     - fe
     - Lane port registers all 480 inputs beside their pins
   * - F1
     - fe
     - Crossbar registers the victim and the slot lanes; PRBS checkers predict
   * - F2
     - fe
     - Aggressor history shifts; victim fields wait one word
   * - F3
     - fe
     - Coarse word select and phase difference
   * - F4
     - fe
     - Fine bit select, transition history, bin register
   * - F5
     - fe
     - FIFO write
   * - P0
     - proc
     - FIFO read register
   * - P1, P2
     - proc
     - Distribution registers (one copy per bank pair) and TIE squarer
   * - R to R+3
     - proc
     - Bank read, read data register, add, write back

Nothing in the fe domain stalls. A victim edge that finds the FIFO full is dropped
and counted. proc pops the FIFO in every cycle in which it is not empty, whether or
not an acquisition runs, so the FIFO only fills when proc_clk is slower than fe_clk.
proc_clk may run slower than fe_clk, and the edges that then find the FIFO full are
dropped and counted in DROP_COUNT.

Binning
-------

For a victim edge in victim word n at position e, slot k with lane a and skew s
(signed, -32 to +31 UI) looks at the aggressor UI ``u = 32n + e + s``. With ``A(x)``
the aggressor's bit at UI x:

* transition history ``T = sum over j = 0..3 of (A(u-j) xor A(u-j-1)) * 2^j``, so bit
  0 of T is the aggressor transition aligned with the victim edge;
* relative phase ``P = ((phase_a(n) - phase_v(n)) mod 64) >> 3``, from the two
  lanes' phase codes in word n;
* bin ``= 8 * T + P`` (0 to 127).

Bits ``u - 4`` to ``u`` lie in aggressor words n - 2 to n + 1 for every e and s,
so each aligner keeps four aggressor words and the victim's fields wait one word for
the newest of them. The slot is valid for the edge when the aggressor's
``lane_valid`` was set in all four words n - 2 to n + 1. Each FIFO entry carries a
valid bit and a bin for every slot, and the victim's TIE and amplitude:
``A * 8 + 16`` bits (72 at ``AGGRESSORS`` = 7). Slot k occupies bits
``[8k+7:8k]`` with the valid bit on top, and TIE and amplitude take the next 16 bits.

A slot's lane may equal the victim's lane or another slot's lane. The bench uses
this to check the arithmetic against known data.

After an fe reset and after every configuration load in fe, no victim edge is taken
from a word that entered before the event or from the next five words (four of
history and one of victim delay), so no bin is formed from reset or stale history.

Bank words
----------

The edge limit is at most 2^21 - 1, so no field can overflow. Each slot owns bank A
and bank B, 128 bins of 64 bits each.

.. list-table::
   :header-rows: 1

   * - Bank
     - Field
     - Bits
     - Update at each valid edge
   * - A
     - count
     - [20:0]
     - + 1
   * - A
     - TIE sum
     - [49:21]
     - + TIE (8-bit signed, sign extended)
   * - B
     - amplitude sum
     - [28:0]
     - + amplitude (8-bit signed, sign extended)
   * - B
     - TIE squared sum
     - [63:29]
     - + TIE * TIE (15-bit unsigned)

A 8-bit TIE of -128 squares to 16,384, and 16,384 * (2^21 - 1) < 2^35, so 35 bits
hold the largest sum. Likewise 128 * 2^21 = 2^28 fits a 29-bit signed sum.

Bank pipeline
~~~~~~~~~~~~~

Each bank reads the bin at edge R, registers the read data at R+1, adds at R+2 and
writes back at R+3, four cycles from read address to write-back against the
five-cycle cap. The SRAM is taken to return unknown data on a read of the address
written at the same edge, so the bank keeps the results of its last three updates
and forwards the youngest that matches the bin being read. The address compares are
registered one cycle ahead, so the loop that closes in one cycle is only result
register, 4:1 select, adder and result register. At SS the SRAM's clock-to-output
is 218 ps (typical view, 240 ps with its 10% derate), which is why the read data is
registered before the adder. The 35-bit add needs a prefix adder; a ripple adder
takes about 1.2 ns at SS.

In scan_mode the SRAM wrapper blocks writes and returns its write data as the read
data. The write data comes from scanned result registers, so at-speed capture times
the read-register-to-adder loop with known values, and ATPG never sees the macro's
unknown output.

FIFO
----

The edge FIFO is 16 entries deep with 5-bit Gray pointers crossing each way through
two-stage synchronizers. Entries are written in F5 and read into P0. The write side
keeps a 21-bit Gray count of dropped victim edges, which proc synchronizes and
subtracts from its value at the arm to give DROP_COUNT.

A reset of either side empties the FIFO by a handshake, because a pointer that
jumps to zero while the other side reads it would make up entries. The side in reset
stops, raises a flush request that stays up until the other side answers, and
neither side zeroes a pointer until both have stopped using the other's copy. The
side that stays up is told through a synchronizer before the pointers restart.
Entries in the FIFO at a reset are lost and are counted as neither accumulated nor
dropped.

Lane checker
------------

Each lane has a self-synchronizing checker for the pattern that its PRBS field
selects. Every bit of a valid word is predicted from the 31 bits before it, taken
from the same word and the previous one, as the XOR of the polynomial's taps (for
PRBS7, ``b(x) = b(x-6) xor b(x-7)``). A word is checked only when it and the word
before it are valid. ERRORS_i counts mismatching bits, saturates at 0xFFFF and is
cleared by fe reset and by every configuration load. fe loads after its own reset,
after a host reset and at every write of VICTIM, PRBS or SLOT_k, also of an unchanged
value. EDGE_LIMIT writes and the resend after a proc reset load proc alone.

A checked word is clean when it has no mismatch. Lock rises after 64 consecutive
clean words, at least one of which contains a transition. Lock falls after four
consecutive words that are not clean (invalid, unchecked or mismatching), or after
64 consecutive words without a transition. A lane stuck at 0 passes every predictor
but never locks, and a lane stuck at 1 fails every predictor.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Sinks
   * - fe_clk
     - 941 ps (timed), up to 1,883 ps
     - Front-end CDR, through the fe clock controller
     - Lane port, checkers, crossbar, aligners, FIFO write side
   * - proc_clk
     - 941 ps
     - System PLL, through the proc clock controller
     - FIFO read side, banks and SRAMs, acquisition control, readout
   * - host_clk
     - 8 ns
     - Host, through the host clock switch
     - Register port, configuration, crossings
   * - scan_clk
     - 10 ns
     - Test controller
     - Shift in every domain, capture of the host domain

The three functional clocks are asynchronous to each other. Setup uncertainty is
3% of each period (28.23 ps at 941 ps) and hold uncertainty 8 ps.

Clock controllers
~~~~~~~~~~~~~~~~~

fe_clk and proc_clk each pass through a controller whose output is the OR of two
gated clocks, each behind its own latch-based ICG. The functional gate's enable is
computed from scan_mode, scan_en and the capture window, in flops clocked by the
free-running functional clock behind two-stage synchronizers. The scan gate is
clocked by scan_clk and enabled by scan_mode and scan_en together with a status flop
that shows the functional gate closed. ASAP7 has no clock mux, so the OR (OR2x6, the
strongest, since it drives the wire to the tree root) follows the two gates. The
two gates and the OR of each controller are fixed beside its clock pin before the
main placement, so the port net stays short.

* func (scan_mode = 0): the functional gate is open and the scan gate closed.
* shift (scan_mode = 1, scan_en = 1): the functional gate closes first, and the
  scan gate opens once that is seen, so scan_clk reaches every register.
* capture (scan_mode = 1, scan_en = 0): both gates are closed until the
  controller's capture trigger (``scan_capture_fe`` or ``scan_capture_proc``) rises.
  The rising edge, synchronized to the functional clock, opens the functional gate
  for exactly two cycles: a launch pulse and a capture pulse at the functional
  period. One rising edge gives one pair; the next pair needs the trigger to fall
  and rise again.

A gate only changes while its own clock is low, because the ICG latch holds its
enable while the clock is high, so the OR never carries a cut pulse. The controller's
own pulse counter and synchronizers run on the free-running clock and are not on a
scan chain.

host_clk has the same two-gate switch without the pulse counter. In shift and capture
it passes scan_clk, so the host registers shift and capture on scan_clk.

Clock budget
~~~~~~~~~~~~

Insertion delay is at most 350 ps from the clock port to every sink, through the
controller, so that the block balances with the front end. The plan spends about
20 ps from the port to the controller, 90 ps in it (ICG 31 to 37 ps and the OR at
SS), 210 ps in the tree and keeps 30 ps in hand. The tree is routed on M5 to M7 with
strong buffers, and the SRAM clock pins hang on the register tree. Skew within each
of fe and proc is at most 80 ps, SRAM pins included.

To keep to that budget, each controller's two gates and its OR stand beside the clock
pin, with one buffer there for the controller's own registers, so the port's driver
sees a short net. The tree is built from the OR's output, and synthesis infers no
clock gates, since gated branches are balanced by delaying every other register. Each
SRAM clock pin gets a buffer of the leaf cell, fed from the net that feeds its bank's
nearest leaf buffer. Insertion delay and skew count the registers and SRAM pins behind
the controller, not the controller's own registers ahead of its gates.

Test protocol
~~~~~~~~~~~~~

The test controller changes scan_mode and scan_en only while scan_clk is low, and
holds scan_clk low for at least 60 ns before and after each change. That covers two
synchronizer stages, the gate and its status flop of the slowest clock (host_clk at
8 ns). A capture pattern runs as follows.

1. Shift the pattern in (scan_mode = 1, scan_en = 1, scan_clk at 10 ns).
2. With scan_clk low, lower scan_en and wait 60 ns.
3. Raise ``scan_capture_fe`` or ``scan_capture_proc`` for at least 20 ns. The
   controller issues its two pulses within 10 functional cycles of the rise.
   For the host domain, give one scan_clk pulse instead.
4. Lower the trigger, wait 60 ns, raise scan_en, wait 60 ns and shift out.

fe_rst_n and proc_rst_n stay high from the end of shift to the end of capture.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own domain (reset flops are not scanned). The synchronized
reset then reaches the domain's flops synchronously, pipelined and replicated like
any other high-fanout net. In scan_mode the reset port drives the first stage of
that pipeline directly, and the pipeline flops are on the scan chains, so the test
controller sets every domain's reset.
All clocks run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``fe_rst_n``
     - 32 ns
     - Clears the lane port, checkers (lock, errors), crossbar, aligners, the fe
       configuration copy and the FIFO write side. The lane bus is ignored. The
       FIFO is emptied by its handshake and a running acquisition ends as
       ABORTED. When fe leaves reset, the host sends the whole configuration
       again, and the holdoff of five words follows the load. No arm is accepted
       until fe and proc hold it.
   * - ``proc_rst_n``
     - 32 ns
     - Clears acquisition control, status, counts, bank pipelines and readout;
       the SRAM contents are left as they are and are unknown until the next clear.
       ``acq_arm`` is ignored and ``acq_done`` is 0. The FIFO is emptied by its
       handshake. When proc leaves reset, the host sends the configuration again
       and CONFIG_READY follows.
   * - ``host_rst_n``
     - 32 ns
     - Returns every host register to its default and ends a running
       acquisition as ABORTED. The port gives no ``host_ack`` in reset. After
       release the host sends the default configuration to fe and proc, and no
       arm is accepted until fe and proc hold it.

The minimum length is four host_clk cycles, 17 fe_clk cycles at 531 MHz and 34
proc_clk cycles. The reset synchronizer and the reset pipeline need far fewer, and
the other domains learn of a reset through a handshake that stays up until they
answer, so any longer pulse behaves the same.

A reset takes effect through its synchronizer's asynchronous assertion and the
pipeline behind it, so the domain's outputs follow it within five cycles of the
domain's clock after the reset port falls. The longest path is ``lane_lock``'s: the
two pipeline stages, the lane checker's local reset copy, the lock register and the
output register. ``acq_done`` and the host outputs follow within three. In those
cycles ``host_ack`` can still complete a transfer that was pending, also at power-on,
where it may start high. Each clock controller opens its functional gate on its own
domain's reset, so the domain is clocked from the first edge of its clock port
whatever state the controller starts in, and the bound of five cycles holds at
power-on too. The host clock switch
takes the synchronized host reset, and the fe and proc controllers take the output of
their own reset synchronizer on the free-running clock. In scan_mode the reset ports
carry test data and don't open the gates, and a low fe_rst_n or proc_rst_n blocks its
controller's capture pulses.

The port accepts no transfer to logic that is in reset: ``host_ack`` stays low
until that reset has ended on both sides of every crossing that the request uses,
and then completes the request. A request that fe or proc answered before its reset
is the exception (see Crossings).

Crossings
---------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - fe
     - proc
     - FIFO Gray write pointer, Gray drop count, flush handshake
   * - proc
     - fe
     - FIFO Gray read pointer, flush handshake
   * - host
     - proc
     - Four-phase request handshake with held address and data, answer level back
       with held read data; configuration copy on a load handshake; host reset notice;
       fe's configuration state through a two-stage synchronizer
   * - host
     - fe
     - Configuration copy on a load handshake; status snapshot on a request and
       acknowledge handshake
   * - fe, proc
     - host
     - Reset notices for FE_RESET_SEEN and PROC_RESET_SEEN

An answer that fe gives to a status snapshot, or proc to a register request, before
its reset stays, with the word held, until the host withdraws the request, so the
host takes that word. A request not yet answered when the reset comes is answered
after the reset.

Every crossing is bounded in timing by set_max_delay of one destination period
(941 ps into fe and proc, 8 ns into host) with set_false_path -hold.

Floorplan
---------

The die is a 3:2 rectangle with its long edge south, sized at 50% starting
utilization from the synthesized area of cells and macros, with every flop counted
at its scan twin's area (SDFHx1 0.3645 um2 against DFFHQNx1 0.2916 um2), since scan
is swapped in right after the floorplan.

The RTL was frozen at commit 64c9162, and the outline was fixed from that commit's
synthesis (flow/outline.mk, written by ``make outline``): 6,456 um2 of cells with
8,030 flops at scan area and 3,933 um2 of SRAMs give a core of 176.76 x 117.84 um at
49.9%, inside a die of 183.24 x 122.16 um (22,385 um2) with the SRAM row at
y = 86.40 um. Later RTL changes need a reason from a report, a review or a failing
test.

Data runs south to north.

* South band: lane port registers along the south edge in lane order, lane 0 at
  the west end, each lane's checker in the column above its pins. fe_clk enters at
  the middle of the south edge.
* Middle band: crossbar and aligners, spread toward their bank pairs, and the FIFO
  at the centre on the boundary between the domains.
* North band: the SRAMs in one row along the north edge, bank order from west to
  east. Pairs stand back to back (A mirrored with its pins west, B with pins east
  for each slot, pinless edges abutted) so that every pin edge faces a routing and
  logic channel of at least 6 um. proc_clk enters at the middle of the north edge.
* West: host registers and readout beside the register port pins; acquisition
  control and the test ports beside theirs.

The macro's M4 pins lie at 0.144 um steps from 0.060 um and the M4 tracks at
0.048 um steps, so a macro's y must be a multiple of 2.16 um from the track origin
(also a multiple of the 0.27 um row). The core height is chosen so that the flush
position on the north edge lies on that grid. Fourteen macros of 8.36 um need 117 um,
and with eight channels of at least 6 um the row fits in the 180 um die.

Spare cells
-----------

From release 1.2 the layout carries groups of spare cells, so that a logic fix after
tape-out can be made in metal alone, by rewiring gates that are already on the base
layers. The spares are placed into the routed 1.1 layout by ``flow/spares.tcl`` with
every other cell locked, and ``scripts/spare_check.tcl`` checks them on every final
layout.

Each group holds one cell of each type below, all LVT (no SLVT, so a spare never
changes the block's Vt mix):

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Used for
   * - nand2
     - NAND2x1
     - decode terms, gating an enable or a status bit
   * - nor2
     - NOR2x1
     - decode terms, clearing a bit under a condition
   * - inv
     - INVx2
     - polarity fixes, and with nand2 or nor2 an AND or OR
   * - buf
     - BUFx6f
     - driving a moved or added net of up to 50 um, or splitting a load
   * - aoi21
     - AOI21x1
     - a 2:1 select or a masked update in one cell
   * - oai21
     - OAI21x1
     - the same in the other polarity
   * - dff
     - DFFHQNx1
     - one register bit (a status flag, a configuration bit, a pipeline stage)
   * - tielo
     - TIELOx1
     - holds every input of the group low
   * - tiehi
     - TIEHIx1
     - a spare constant 1 for a fix

An unused spare has every input on its group's tie net (``spare_tie_r<row>_c<col>``,
driven by the group's TIELO), its output open and dont_touch set, so no repair or
resizer step takes it. The inputs are tied before dont_touch is set, since OpenDB
refuses to connect a pin of a dont_touch instance. Cells are named
``spare_<type>_r<row>_c<col>`` after their grid point.

The spare flop is a plain DFFHQNx1, not a scan flop, so it is not counted as a scan
flop left off the chains. With its clock tied it would be an unclocked register with
an unconstrained D pin, which sign-off's timing rejects, so its CLK is connected to
the leaf net of the nearest scan flop, on its own region's tree, and its D to the tie
net. [frozen] clock_tree and logic list the spare flops (``spare_dff_*``) as their
only exception, because each joins the tree's sinks and the registers. A fix that needs
a register takes the spare flop of the nearest group together with its clock; if it
needs a clock other than that leaf's, its CLK is moved to a leaf of that domain nearby.

The grid covers all of the standard-cell area:

* Below the SRAM row, 9 columns and 5 rows (rows r0 to r4), spread evenly from 4 um
  inside the core's west, east and south edges to 4 um below the SRAM row. The
  points are about 21 um apart in x and 19 um in y, and cover the lane and fe
  region in the south, the FIFO and the crossbar in the middle, and proc and the
  bank logic below the SRAMs.
* In the SRAM row, a column of three groups (rows r5 to r7, columns c0 to c7) in each
  of the eight channels beside and between the SRAM pairs, where the bank registers
  and the SRAM pins are.

That gives 69 groups of 9 cells, 621 cells in all, placed at the nearest free legal
sites to their grid points. Every register of the block must lie within 30 um
(Manhattan, cell centre to cell centre) of an unused spare of each type, and this
must still hold when any one group has been used up, so the check measures each
register against the nearest unused spare of each type outside the group that holds
its nearest one, that is, the second nearest. The bound keeps a fix's new wires short: 30 um of signal wire is about
1 kohm and 5 fF in the flow's estimate (M2 to M3), a load that an x1 spare drives in
about the delay of one more gate at SS, and short wires can be routed on the lower
metal layers, which keeps the number of changed masks down.
On the 1.2 layout (run r14) the worst register lies 24.54 um from such a spare (nor2
and inv, at lane port registers on the south edge). The bound is not kept when
several groups along one edge are used up: with the TIEHI of three south-row groups
taken, one register stood 33.6 um from the next.

The spares add about 68 um2 of cell area to 7,167 um2, about 1.2% of the cells,
and about 0.8 uW of leakage at TT (7 uW at SS), estimated from the cells' Liberty
leakage in the tied-low state.

Fixes are most likely in the register port's address decode and read-data select,
in the status bits and counters, and in the configuration registers and their
copies into fe and proc. Those lie in the west (host registers and readout), in the
middle band (configuration copies and the FIFO) and in the channels of the SRAM row
(bank control); every one of them has groups within the bound.

Power
-----

M1 and M2 carry the follow-pins. The mesh is M8 horizontal and M9 vertical, with
the block's power pins on M9, and straps below it only where vias need them,
because M2 to M7 carry the signals. The SRAM supply stripes on M4 are reached by
macro-grid straps over each macro. Static IR drop is held to 3% per rail with
3.5 mW charged to each SRAM.

Timing budgets
--------------

Lane inputs at SS leave about 200 ps from pin to port register: 941 ps less 612 ps
of input delay, 28 ps of uncertainty, 40 ps of SDFH setup, 15 ps of derate on the
capture clock and up to 40 ps for a port register clocked early in the skew window.
Port registers sit within 20 um of their pins. Lock outputs come straight from
registers beside their pins.

SRAM pins need 50 ps of hold at every corner (typical-only view, derated 10%, so
55 ps plus 8 ps of uncertainty). A flop's clock-to-output at FF is about 49 ps, so
each SRAM input needs about two hold buffers.
