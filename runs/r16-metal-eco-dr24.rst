r16: DR-24 as a metal-only ECO on release 1.2 (release 1.3)
============================================================

PARAMS now carries LAYOUT_REVISION in bits [11:8], 1 from release 1.3 on
(eco/dr24_layout_revision.patch, on 1.3's own copy of the sources). The change went
into release 1.2's routed layout on one spare inverter and five metal and via layers,
with every cell, fill included, where 1.2 has it.

Run in the working checkout on the build folder of r14, whose 1.2 layout is the
spare stage's output at NUM_CORES 8: ``make metal-edits``, ``make metal``, ``make
views``, ``make own-checks`` and ``signoff run signoff/kluang_xce_metal.toml -j 8
--record``, with the commit that adds this record.

The test first
--------------

scripts/revision_check.sh reads ID and PARAMS through the register port in Icarus and
expects LAYOUT_REVISION 1. It failed on 1.2's final netlist in r14 and passes on the
patched RTL and on 1.3's final netlist::

  revision_check: FAIL, LAYOUT_REVISION 0 where 1 is expected (PARAMS 0x00000007)   (1.2, r14)
  revision_check: PASS, LAYOUT_REVISION 1 as expected (PARAMS 0x00000107) on .../metal_source/rtl
  revision_check: PASS, LAYOUT_REVISION 1 as expected (PARAMS 0x00000107) on .../metal/6_final.v

The patch also sets the model's and both benches' PARAMS to 0x107, so sign-off's bench
and gate-level runs expect the field. Sign-off's mutant check drew its mutants again
from 1.3's sources (``signoff run signoff/kluang_xce_metal.toml --only
lock,design,bench,coverage,mutants``): 51 mutants, one equivalent, one survivor, 104
(func_closed's new reset taken out), the survivor of 1.1 whose reason is in r11. No
mutant fell on the new field; a field stuck at 0 is what 1.2 does, and the bench and
the revision check both fail on that.

The mapping
-----------

scripts/eco/spare_map.py proved 18,219 of 18,220 register inputs and ports of 1.2's
layout netlist equal to 1.3's and patched the last with one inverter
(eco/dr24_layout_revision.edits.txt)::

  spare_map: 1 of 18220 endpoints changed, 1 spare gate, 1 spare cell taken
  endpoint d:u_host.host_rdata[8]:D (1 spare gate)
    _69894_/B: _69876_/Y -> spare_inv_r2_c2(_69948_/Y)
  spare spare_inv_r2_c2 (INVx2_ASAP7_75t_L) at 49.950 44.145

``_69948_`` is high for ID or PARAMS, so the inverter turns the term that cleared bit
8 for ID into one that clears it for either, and the field reads 1 wherever PARAMS
is read.

The stage
---------

The first stage run routed all four changed nets again with every other net held as
a special net. It was clean on M2 and M3, but the group's tie net lost an M4 jog on
the way, so M1 to M4 and V1 to V3 changed. Its sign-off passed every check but the
record (no row yet in runs/signoff.csv), with cells_added, removed, resized and
moved 0 and four nets rerouted.

The stage now keeps the wires of a net that only lost a pin, less the branch to that
pin, and holds it with the others. On the second run the connectivity of the
written database differed from the edits: a net with no wires (a net to be routed,
whose wires were already gone) lost its line end when its stanza was rewritten, the
next stanza ran on after it, and splitting the text again dropped that net.
``_69949_/Y`` to ``_69950_/C`` was cut, which the four-state reset check found as an
unknown ``host_rdata[2]`` on the ID read at 261.7 ns. A stanza without wiring is now
left as it is, and the write session compares every net's pins with the edited
database and stops on a difference. On the broken DEF the comparison fails as it
must::

  metal_eco: the written nets differ from the edits in 2 lines: missing: {_34675_ _69949_/Y _69950_/C}; missing: {net _79099__1/L}

The third run::

  metal_eco: 4 nets changed (_34609_ _34674_ metal_net_0 spare_tie_r2_c2), 22 pins
  metal_eco: _34609_ keeps its wires less the branch to _69894_/B: VIA12 at (54549 44433), VIA23 at (54549 44433), M2 patch at (54549 44433)
  metal_eco: spare_tie_r2_c2 keeps its wires less the branch to spare_inv_r2_c2/A: M2 (49869 44127)-(50157 44127), M3 (50157 44127)-(50157 44235), VIA12 at (49869 44127), VIA23 at (50157 44127)
  metal_eco: 2 nets to route (_34674_ metal_net_0), 2 trimmed
  metal_eco: 52692 nets held as special nets, 2 left to route
  metal_eco: routing up to M3 left 0 violations and 0 unrouted nets
  metal_eco: layers changed: M1 V1 M2 V2 M3 (by shape alone: M1 V1 M2 V2 M3)
  metal_eco: dont_touch set again on 620 spare cells, 1 taken
  metal_eco: 52696 nets with the edits' pins

M1 changes only by VIA12 landings: two taken off the lost pins and three new ones on
the inverter's pins and ``_69894_/B``. ``_34674_`` gained the inverter's input and
was routed again whole, 14 um from its driver in the south, so its old route changed
as well. The stage took 14 minutes with the final report and GDS.

.. image:: r16-eco-window.png

The window above (42 to 62 um by 29.5 to 45.5 um, from scripts/eco_window.py) shows
1.3's M1 to M3 with every shape that differs from 1.2 in red.

Sign-off
--------

``signoff run signoff/kluang_xce_metal.toml -j 8 --record`` on the third run, 36
minutes::

  PASS  rebuilt      15 of 15 items passed, 5 s
  PASS  frozen       19 of 19 items passed, 361 s
  PASS  equiv        6 of 6 items passed, 2094 s
  PASS  gatesim      20 of 20 items passed, 1876 s
  PASS  mutants      2 of 2 items passed, 2131 s
  SIGNOFF PASS kluang_xce_metal: 30 passed; not applicable: antenna, levels, faults, record

[frozen] kept placement, base_layers, pins, pin_order, outline and clock_tree with no
exception, and the layers V0, V3, M4 to M9 and their vias, each with 0 changes. Its
ECO figures are cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 4 (the two routed and the two trimmed nets). Equiv compared the final
netlist with the patched sources' synthesis, with scan held off. The own checks of
``make own-checks`` passed on 1.3's layout: clock tree at SS and FF, cell mix,
outline, pulse check on the RTL and the final netlist, scan shift, reset X-check on
the RTL and the netlist, random-start reset check, and the spare check, which
reports the taken spare as used::

  used: spare_inv_r2_c2 A=_34674_ Y=metal_net_0
  inv      10.39 um   29.13 um  u_proc_load.u_answer_sync.stage1$_DFF_P_ (61.59, 44.69)
  spare_check: PASS, 69 of 69 groups, 620 spares unused, 1 used

The inverter's worst reach with one group used up grew from 24.54 um (any type) to
29.13 um, since the nearest inverter to that register is the one taken; it is still
within the plan's 30 um.

.. list-table:: 1.3 against 1.2
   :header-rows: 1

   * - Figure
     - 1.2 (r14)
     - 1.3 (r16)
   * - Setup at SS, func / shift / capture (ps)
     - +24.8 / +631.5 / +24.8
     - +24.8 / +631.5 / +24.8
   * - Hold at SS / TT / FF (ps)
     - +33.3 / +20.0 / +0.7
     - +33.3 / +20.0 / +0.7
   * - Worst slew, load at SS
     - 268.6 ps, 13.18 fF
     - 268.6 ps, 13.18 fF
   * - Insertion, skew at SS, fe / proc (ps)
     - 259.6 / 323.4, 21.4 / 70.5
     - 259.6 / 323.4, 21.4 / 70.5
   * - Wire, vias
     - 303,121 um, 524,763
     - 303,140 um, 524,797
   * - IR drop VDD / VSS
     - 1.64% / 1.53%
     - 1.64% / 1.53%
   * - Power on the workload
     - 164.7 mW
     - 164.7 mW

Hold at FF is still the SRAM read address of r14 (+0.7 ps, an estimate on the
typical-only SRAM view); the change is far from it.

``make check-views-lib`` on 1.3's views and sign-off passed: every port of the nine
models within 0.77 ps of the flat timing (func FF setup from ``host_addr[11]``; 0.24
ps on 1.2), the flat timing within 0.86 ps of sign-off's (shift FF), tolerance 1 ps.
``make check-views-sdc`` passed on 1.3's SDC views (every mode and corner within
0.861 ps of sign-off, as on 1.2).

``make test-own-checks`` ran the own checks' bad inputs on 1.3's layout. Every case
failed or passed as it must except the cell mix's SLVT swap, which stopped on
ODB-0368: it tried to swap a spare, which is dont_touch (the DEF round trip put a
spare at an even place in the instance order, where the case swaps). The case now
leaves dont_touch cells alone and fails the check as it must (SLVT share 44.15%);
that case and the spare cases were run again on their own and passed.

The taps and SRAMs came out of the DEF round trip FIRM where 1.2 has them LOCKED;
their places were unchanged, as [frozen] placement and base_layers show, but the
status differed. The write session now sets LOCKED again on the 3,742 cells that
carry it in 1.2. ``make metal`` was run again with that change after the sign-off
above: the views it gives are byte for byte the committed ones, and ``signoff run
--only frozen,rebuilt,placement`` passed on the new database (19, 15 and 4 items).
The rest of sign-off was not run again on it.

Not done here: the release run of 1.3 from a clean checkout with ``--release``. The
DRC deck ran on 50 of the die's 247 windows, as in every run.
