Kluang-XCE interface
====================

Kluang-XCE sees the front end through the lane bus, the host through a request and
acknowledge register port, and the chip's acquisition logic through three proc_clk
pins. This page gives what is seen at each of them. Numbers are the block's as built
with ``AGGRESSORS`` = 7 unless a formula is given; ``A`` stands for ``AGGRESSORS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``fe_clk``
     - in
     -
     - Front-end word clock, line rate / 32, 531 to 1,062.5 MHz, and its period may
       change from one cycle to the next within that range
   * - ``proc_clk``
     - in
     -
     - Core clock, 1,062.5 MHz
   * - ``host_clk``
     - in
     -
     - Register port clock, 125 MHz
   * - ``scan_clk``
     - in
     -
     - Test clock, 100 MHz
   * - ``fe_rst_n``, ``proc_rst_n``, ``host_rst_n``
     - in
     - async
     - Domain resets, active low, asserted asynchronously
   * - ``lane_data[255:0]``
     - in
     - fe_clk
     - Lane i word at ``[32i+31:32i]``, bit 0 first in time
   * - ``lane_edge[39:0]``
     - in
     - fe_clk
     - Lane i marked edge position e (0 to 31) at ``[5i+4:5i]``
   * - ``lane_tie[63:0]``
     - in
     - fe_clk
     - Lane i TIE of the marked edge, signed, at ``[8i+7:8i]``
   * - ``lane_amp[63:0]``
     - in
     - fe_clk
     - Lane i amplitude sample of the marked edge, signed, at ``[8i+7:8i]``
   * - ``lane_phase[47:0]``
     - in
     - fe_clk
     - Lane i CDR phase code (0 to 63, modulo 64) at ``[6i+5:6i]``
   * - ``lane_valid[7:0]``
     - in
     - fe_clk
     - Lane i word and its marked edge are valid
   * - ``lane_lock[7:0]``
     - out
     - fe_clk
     - Lane i PRBS checker is locked
   * - ``host_addr[15:0]``
     - in
     - host_clk
     - Register word address
   * - ``host_wdata[31:0]``
     - in
     - host_clk
     - Write data
   * - ``host_write``
     - in
     - host_clk
     - 1 for a write, 0 for a read
   * - ``host_req``
     - in
     - host_clk
     - Request, held with address and data until ``host_ack``
   * - ``host_rdata[31:0]``
     - out
     - host_clk
     - Read data, valid in the cycle of ``host_ack``, 0 otherwise
   * - ``host_ack``
     - out
     - host_clk
     - One-cycle acknowledge that ends a transfer
   * - ``acq_arm``
     - in
     - proc_clk
     - Arm request, sampled in every proc_clk cycle
   * - ``acq_stop``
     - in
     - proc_clk
     - Stop request, sampled in every proc_clk cycle
   * - ``acq_done``
     - out
     - proc_clk
     - Done interrupt, a level from the end of an acquisition to the next accepted arm
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - Scan chain ends; ``scan_out`` is driven low until the chains are stitched
   * - ``scan_mode``
     - in
     - static
     - 1 in shift and capture
   * - ``scan_en``
     - in
     - static
     - 1 in shift, 0 in capture
   * - ``scan_capture_fe``, ``scan_capture_proc``
     - in
     - async
     - Capture triggers of the fe and proc clock controllers

Every input is driven by a BUFx2 and every output loads 5 fF. The lane bus is timed
with 612 ps of input and output delay, the acquisition pins with 425 ps, the register
port with 3.6 ns and the scan ports with 4 ns, all against the mean clock arrival.

Lane bus
--------

A lane delivers one 32-bit word per fe_clk cycle. Bit 0 of ``lane_data`` is the
oldest unit interval (UI) of the word. We number the UIs of a lane's stream so that
bit b of the word sampled in fe_clk cycle n is UI ``32n + b``. The marked edge of a
valid word lies between UI ``32n + e - 1`` and UI ``32n + e``, where e is the word's
``lane_edge`` field. Its TIE, amplitude and the lane's CDR phase code come with it in
the same cycle.

``lane_valid[i]`` qualifies every field of lane i in that cycle. A victim edge is a
valid word on the victim lane, so the front end offers at most one victim edge per
fe_clk cycle. Words on aggressor lanes are used as history, and a slot whose
history holds an invalid word does not update its banks (see below).

The lane bus is ignored while fe is in reset.

Register port
-------------

The host places ``host_addr``, ``host_write`` and ``host_wdata`` and raises
``host_req``. It holds all four until it sees ``host_ack`` high, which lasts exactly
one host_clk cycle and comes with ``host_rdata`` for a read. The host then drops
``host_req`` for at least one cycle before the next request, because a request that
is still high in the cycle after ``host_ack`` is not taken as new.

A transfer to a register in the host domain completes in 2 host_clk cycles, except a
configuration write. A write of EDGE_LIMIT, VICTIM, PRBS or SLOT_k completes once fe
and proc hold it, within 12 host_clk cycles while their clocks run and no domain is in
reset, and it can wait while fe_clk is stopped. A transfer that reaches fe or proc
takes up to 12 host_clk cycles while that domain's clock runs, and waits while it is in
reset. fe_clk comes from the front end's CDR and stops while a lane has no signal, so
an access to an fe register waits until it runs again. Unmapped addresses read 0,
ignore writes and complete in 2 host_clk cycles.

The bounds above are longer just after a reset. After any reset the host domain sends
the whole configuration to fe and proc again. A configuration write waits for that
reload before its own load, and a transfer to proc waits until proc holds the
configuration, so a written value is never lost or overwritten by the reload. While
every clock runs, a transfer raised or pending when a reset ends completes within 20
host_clk cycles of the release, for every reset port and every register, counted from
the last release when several resets end. A transfer raised later completes within
those 20 cycles or within its own bound above, whichever ends later. For example, a
configuration write raised in the first host_clk cycle after a host reset raises
``host_ack`` at the 18th host_clk edge after the release.

Registers
~~~~~~~~~

Addresses are word addresses. Reserved bits read 0 and ignore writes. A write to an R
register is ignored and completes like a read of it, and a write to a bin address
touches neither the half 1 latch nor READ_REFUSED. The reset values are those after
``host_rst_n``, except where the domain column names another.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Fields
     - Reset
   * - 0x0000
     - ID
     - R
     - host
     - 0x4B584345
     - 
   * - 0x0001
     - PARAMS
     - R
     - host
     - [3:0] ``AGGRESSORS``, [11:8] LAYOUT_REVISION (layout revision table)
     - 0x307 from release 2.1, 0x207 on 2.0, 0x107 on 1.3, 0x007 before
   * - 0x0002
     - CTRL
     - W
     - proc
     - [0] ARM, [1] STOP; a 1 requests the action, reads give 0
     - 0
   * - 0x0003
     - STATUS
     - R, W1C (bits 8 and 9)
     - proc, host
     - see the status table
     -
   * - 0x0004
     - EDGE_LIMIT
     - RW
     - host
     - [20:0] victim edges per acquisition
     - 0x1FFFFF
   * - 0x0005
     - EDGE_COUNT
     - R
     - proc
     - [20:0] victim edges accumulated since the last accepted arm
     - 0 (proc)
   * - 0x0006
     - DROP_COUNT
     - R
     - proc
     - [20:0] victim edges dropped at the full FIFO since the last accepted arm
     - 0 (proc)
   * - 0x0007
     - LOCK
     - R
     - fe
     - [7:0] ``lane_lock``
     - 0 (fe)
   * - 0x0008
     - VICTIM
     - RW
     - host
     - [2:0] victim lane
     - 0
   * - 0x0009
     - PRBS
     - RW
     - host
     - [3i+2:3i] pattern of lane i (pattern table)
     - 0
   * - 0x0010 + k
     - SLOT_k
     - RW
     - host
     - [2:0] lane of aggressor slot k, [13:8] skew in UI (signed, -32 to +31)
     - lane k + 1, skew 0
   * - 0x0020 + i
     - ERRORS_i
     - R
     - fe
     - [15:0] PRBS mismatches of lane i, saturating
     - 0 (fe)
   * - 0x8000 to 0x8FFF
     - BIN
     - R
     - proc
     - half a bin word, address map below
     -

SLOT_k exists for k from 0 to A - 1. Addresses 0x0010 + A to 0x001F are unmapped.

Layout revision
~~~~~~~~~~~~~~~

ID reads the same on every layout, so the host tells layouts apart by
PARAMS.LAYOUT_REVISION. The field is 0 on every layout up to release 1.2, where bits
[11:8] were reserved, so it does not tell layouts 1.0 to 1.2 apart. It is 1 on
release 1.3, 2 on release 2.0 and 3 from release 2.1 on. Every later release whose
layout changes the logic, or is otherwise a new layout that a host must tell apart,
raises it by one. Release 2.1 changes no logic but this field, and its scan chains
run in another order, so a test program must know which of the two it is testing.

.. list-table::
   :header-rows: 1

   * - Layout
     - LAYOUT_REVISION
     - PARAMS
   * - 1.0, 1.0.1, 1.1, 1.2
     - 0
     - 0x00000007
   * - 1.3
     - 1
     - 0x00000107
   * - 2.0
     - 2
     - 0x00000207
   * - 2.1
     - 3
     - 0x00000307

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - CLEARING
     - The banks are being cleared after an accepted arm
   * - 1
     - RUNNING
     - Victim edges are being accumulated
   * - 2
     - DONE
     - The last acquisition has ended (the value of ``acq_done``)
   * - 3
     - LIMIT
     - It ended at the edge limit
   * - 4
     - STOPPED
     - It ended on a stop request
   * - 5
     - ABORTED
     - It ended because fe or host was reset
   * - 6
     - READ_REFUSED
     - A bin read met a clear or a running acquisition and returned 0
   * - 7
     - CONFIG_READY
     - proc holds its copy of the configuration and fe holds the host's (loaded since
       fe's last reset, with no write of VICTIM, PRBS or SLOT_k since and no load under
       way), so an arm can be accepted
   * - 8
     - FE_RESET_SEEN
     - fe has been in reset since this bit was last cleared (write 1 to clear)
   * - 9
     - PROC_RESET_SEEN
     - proc has been in reset since this bit was last cleared (write 1 to clear)

Bits 0 to 7 live in proc and are 0 after a proc reset. Bits 3 to 6 are cleared by an
accepted arm. CLEARING or RUNNING stays set until DONE rises, so a bin read that
reaches proc before then is refused.

Bits 8 and 9 live in the host domain. They are 0 after a host reset and are set when
the host sees the other domain in reset, however short the reset was. After power-on
either bit can read 1 until it is cleared, depending on the order in which the resets
end.

PRBS patterns
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Pattern
     - Polynomial
   * - 0
     - PRBS7
     - x^7 + x^6 + 1
   * - 1
     - PRBS9
     - x^9 + x^5 + 1
   * - 2
     - PRBS11
     - x^11 + x^9 + 1
   * - 3
     - PRBS13
     - x^13 + x^12 + x^2 + x + 1
   * - 4
     - PRBS15
     - x^15 + x^14 + 1
   * - 5
     - PRBS20
     - x^20 + x^3 + 1
   * - 6
     - PRBS23
     - x^23 + x^18 + 1
   * - 7
     - PRBS31
     - x^31 + x^28 + 1

Bin read
~~~~~~~~

A bin address is ``0x8000 + bank * 256 + bin * 2 + half``. Bank 2k is bank A of
slot k and bank 2k + 1 is its bank B, so banks run from 0 to 2A - 1. A read of half
0 returns bits [31:0] of the bin word and latches bits [63:32]. A read of half 1
returns the latched bits and does not touch the bank, so the two halves of one read
pair always belong together. A half 1 read that follows no half 0 read returns what
was latched last (0 after a proc reset). A half 0 read of banks 2A to 15 returns 0 and
latches 0, and a half 1 read there returns the latched bits like any other. While
CLEARING or RUNNING is set, a read of either half is refused with 0 and leaves the
latch as it is (see Requests that meet).

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Field
   * - A
     - [20:0]
     - count of victim edges in the bin (unsigned)
   * - A
     - [49:21]
     - sum of victim TIE (signed)
   * - A
     - [63:50]
     - 0
   * - B
     - [28:0]
     - sum of victim amplitude (signed)
   * - B
     - [63:29]
     - sum of victim TIE squared (unsigned)

With the edge limit at most 2^21 - 1, no field can overflow.

Acquisition pins
----------------

An arm is requested by ``acq_arm`` high in a proc_clk cycle or by a write of
CTRL.ARM. It is accepted when no acquisition is clearing or running, CONFIG_READY is
set and proc is out of reset. Otherwise it is ignored, so holding ``acq_arm`` high
starts a new acquisition as soon as the last one has ended and fe and proc hold the
configuration. After a host or fe reset, and while a load into fe waits for a stopped
fe_clk, no arm is accepted until fe and proc hold the configuration. An arm sampled
before the edge at which DONE rises is ignored, so ``acq_done`` is high for at least
one cycle. A stop is requested by ``acq_stop`` high or a write of CTRL.STOP and acts
only while an acquisition is clearing or running.

``acq_done`` falls at the proc_clk edge after the one that samples an accepted arm on
``acq_arm``. It rises when the acquisition ends, once the last accumulated edge has
been written to its banks, stays high until the next accepted arm, and is 0 after a
proc reset.

Acquisition sequence
~~~~~~~~~~~~~~~~~~~~

1. Arm. proc copies EDGE_LIMIT from its configuration copy, zeroes EDGE_COUNT and
   DROP_COUNT, clears STATUS bits 2 to 6 and starts the clear.
2. Clear. Every bank writes zero to all 128 bins, one bin per cycle (128 proc_clk
   cycles). FIFO entries popped during the clear are discarded. A bin read already
   accepted by proc when the arm arrives completes first.
3. Accumulate. Every FIFO entry popped while RUNNING is one victim edge: EDGE_COUNT
   rises by one, and each slot whose valid bit is set adds the edge to its bin in
   banks A and B. A slot without valid adds nothing for that edge.
4. End. The acquisition ends when EDGE_COUNT reaches EDGE_LIMIT (LIMIT), on a stop
   (STOPPED) or when fe or host is reset (ABORTED). A stop in the cycle in which the
   limit would be reached wins, so that edge is not accumulated. With EDGE_LIMIT = 0
   the acquisition ends at the end of the clear with no edge.
5. Done. After the last update has been written, DONE and ``acq_done`` rise, within
   8 proc_clk cycles after a stop is sampled or the limit edge is taken, or after the
   clear ends if the acquisition ended during it. Entries popped after the end are
   discarded.

An fe or host reset ends a running acquisition as ABORTED. DONE then rises at most
3 cycles of that reset's clock plus 12 proc_clk cycles after its port falls, or within
8 proc_clk cycles of the clear's end if the clear is still running.

DROP_COUNT counts victim edges that found the FIFO full between the accepted arm and
the end, as seen in proc through a synchronizer, so an edge dropped within four
fe_clk cycles of either point may or may not be counted.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Bin read of either half while CLEARING or RUNNING
     - Completes at once with 0, no bank access, READ_REFUSED set, the latch unchanged
   * - Bin read accepted before an arm
     - Completes with the bin's data, then the clear starts
   * - Arm while CLEARING or RUNNING
     - Ignored
   * - Arm while fe is in reset or before fe holds the configuration again
     - Ignored once CONFIG_READY has cleared, which happens within 5 host_clk cycles
       of ``fe_rst_n`` falling. An arm accepted before then ends at once as ABORTED,
       because the FIFO reports fe's reset, and DONE rises after the clear.
   * - Arm and stop in the same proc_clk cycle, idle
     - The arm is accepted and the stop ignored
   * - Stop while CLEARING
     - Ends the acquisition as STOPPED, no edge accumulated; the clear still
       completes before DONE rises
   * - Stop in the cycle that reaches the edge limit
     - STOPPED, the edge is not accumulated
   * - Configuration write (VICTIM, PRBS, SLOT_k) during an acquisition
     - Completes and reaches fe. Edges formed after the load use the new
       configuration and are accumulated unflagged. The host must not do this.
       CONFIG_READY clears within 3 host_clk and 2 proc_clk cycles of ``host_req``
       rising, and an arm on ``acq_arm`` sampled before then is accepted and
       falls under this case.
   * - EDGE_LIMIT write during an acquisition
     - Completes; the running acquisition keeps the limit copied at its arm
   * - Configuration write while fe or proc is in reset
     - ``host_ack`` waits until every domain has left reset and holds the whole
       configuration, within the bound that Register port gives after a reset
   * - Any access to a register of fe or proc while that domain is in reset
     - A request not yet answered when the reset comes is answered after the reset,
       so ``host_ack`` waits until the domain has left reset. An answer given before
       the reset stays, with its word held, until the host withdraws the request, so
       the host takes that word.
   * - Half 0 and half 1 of one bin
     - Half 1 returns the high half latched by the last half 0 read
   * - Host reset during an acquisition
     - The acquisition ends as ABORTED. After the reset the host domain holds the
       default configuration and sends it to fe and proc before CONFIG_READY is set
