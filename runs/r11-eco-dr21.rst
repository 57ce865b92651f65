r11: functional ECO for DR-21 on release 1.0.1, not closed
==========================================================

The fe and proc clock controllers' reset (design review DR-21) was carried into the
routed 1.0.1 layout as a functional ECO: ``eco/dr21_controller_reset.patch`` on a copy
of the sources, that copy synthesized by the flow's own script, ``scripts/eco/cone_diff.py``
comparing its netlist with 1.0.1's, and ``flow/eco.tcl`` with ``flow/eco_edits.tcl``
editing the routed database (``make eco``). The edits are found and applied as
intended, but detailed routing did not reach zero violations in five tries, so there
is no ECO layout to sign off and release 1.1 was not made (a fifth try is described
below). 1.0.1 stays the layout
handed over.

The edits
---------

Synthesis of the patched copy moved ABC's mapping across the design (gate names and
13 merged registers' names differ), so nets are matched by logic: each net gets its
values over 256 random assignments of ports and register outputs, registers match by
name, and the 13 renamed registers were paired by their inputs. cone_diff.py then
found exactly the six registers of the patch and one gate per controller
(``eco/dr21_controller_reset.edits.txt``, which sign-off's rebuilt check and CI hold
each run to)::

  cone_diff: 13 registers named differently by synthesis, paired by their inputs
  cone_diff: 6 registers changed, 2 gates copied, 2 new nets
  register u_fe_clock.func_enable: DFFHQNx1_ASAP7_75t_L -> DFFASRHQNx1_ASAP7_75t_L
    CLK: (keep CLK)  D: (keep D)  QN: (keep QN)  RESETN: (tie 1)  SETN: (new eco_net_0)
  gate eco_0 (NAND2x1_ASAP7_75t_L, _79897_ in the new netlist)
    A: (old (pin u_fe_clock.u_reset.stage2_n$_DFF_PN0_ QN ...))  B: (old (pin _61327_ Y ...))

In the layout every register keeps its clock, data and output nets; the NAND2 takes
the reset synchronizer's QN and the inverted scan_mode. No gate became dead.

Routing tries
-------------

.. list-table::
   :header-rows: 1

   * - Try
     - What changed
     - Nets routed again
     - Router result
   * - 1
     - first version: six new tie cells, the NAND's scan_mode input on the inverter's
       own net (which spans the die), hold repair with the flow's 8 ps margin
       (8 hold buffers across the die)
     - 41, and 105 round a scan flop that lost pin access (DRT-1231)
     - 122 violations after 64 iterations, constant for the last 40
   * - 2
     - as 1, and every net whose M1 to M3 route passes within 1 um of a new cell
       routed again from the start
     - 41 + 642 + 105
     - 733, constant
   * - 3
     - the flow's tie cells nearby reused (no new tie), the NAND's input on the
       nearest branch of the inverter's buffer tree (32 pins), hold repair to
       sign-off's own bar (1 buffer), and the nets named in the violations routed
       again up to two more times
     - 26 + 105, then 62 twice
     - 98 after each of three routes
   * - 4
     - as 3, with four free sites beside each new cell, the nets over the new cells'
       M1 and M2 routed again first, and clock nets never taken up again
     - 26 + 153 + 105, then 280
     - 1,473 after the first iteration, 486 after the second route; stopped

What blocks it
--------------

The new registers are DFFASRHQNx1, the kit's only flop with an asynchronous set and
reset. Its RESETN and SETN pins and an obstruction lie on M2, where DFFHQNx1 has only
M1. The controllers stand where the layout is densest: beside the clock roots, at
the die's south edge (fe, y = 2 um) and in the channel under the SRAM row (proc,
y = 84 um), and every new cell lands inside routed M2. Of try 3's 98 violations,
the largest groups were shorts and end-of-line keep-outs on M2 between the new
registers and the wires of their neighbours (``net:_36484_ inst:u_proc_clock.func_closed$_DFF_PN0_``,
six), the NAND's input branch against passing nets (``net5591``), and clock trunks
against the rails (``clknet_1_1_0_fe_clock`` against VSS, five) where the router had
taken a trunk up again. Routing more nets from the start (tries 2 and 4) made it
worse, because those nets then have to fit the same crowded channels.

Every try also lost pin access on one scan flop far from the change
(``u_proc_core.g_slot[1].u_bank_b.data_word[41]$_DFF_P_/SE``, at 50.7, 79.9 um),
which the stage handles by routing the nets round it again.

Not done: the ECO layout, its sign-off with [frozen] and equiv, its views, and release
1.1. The functional checks on the patched sources did run:

* ``signoff run signoff/kluang_xce_eco.toml --only bench,coverage,mutants``: bench 16
  of 16, coverage and mutants pass. Survivor 104 (control) takes out
  ``u_proc_clock.func_closed``'s new reset. func_closed only gates the scan clock
  together with scan_mode, and in scan_mode the gate reset is held off, so the reset
  can't reach a port; it is listed, not tested.
* ``scripts/reset_start.sh`` passes all 100 starts on the patched synthesized netlist
  and fails 25 on the 1.0.1 final netlist (record r10 reset starts).

A fifth try, the stage as committed, moves each new cell out of the dense cluster
before legalization: to the spot within 6 um and 8 rows whose 1 um tiles carry the
fewest M1 and M2 route guides (the new registers moved 2.2 to 8.2 um, the NAND2 gates
about 6 um), and otherwise runs as try 4 (147 nets over the new cells routed again).
It left 1,223 violations after the first iteration and 321 after the second route
(156 shorts, 111 end-of-line keep-outs), still within 20 um of the controllers, and
was stopped. Try 3, which routed the fewest nets again, came closest; every try that
routed more nets around the controllers did worse.

On the patched RTL, the reset X-check (``scripts/reset_xcheck.sh``) and the pulse check
(``scripts/pulse_check.sh --rtl --controller``, six runs, mode changes at every phase)
pass.

A sixth try, which routed every net again from the global routes, closed (run r12).
