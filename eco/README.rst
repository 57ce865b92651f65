ECOs of releases 1.1 to 1.3
===========================

Release 2.0 is a new layout of rtl/, which holds both patches below, so the ECO and
metal stages are no longer part of the build or of CI. Their patches, edit lists,
scripts (flow/eco.tcl, flow/eco_edits.tcl, flow/spares.tcl, flow/metal_eco.tcl,
scripts/eco/), test cases (tests/cases/eco, tests/cases/metal_eco) and sign-off
configurations (signoff/kluang_xce_eco.toml, signoff/kluang_xce_spare.toml,
signoff/kluang_xce_metal.toml) stay as they ran, and the text below describes them at
commit 1178622, whose Makefile has the targets ``make eco``, ``make spare`` and
``make metal``.

Functional ECOs
---------------

Each patch here changes a copy of the sources (``build/kluang_xce/eco_source``), never
rtl/ or tb/, so that ``make final`` still rebuilds the start layout, release 1.0.1.
``make eco`` synthesizes the copy, compares its netlist with the start layout's
(scripts/eco/cone_diff.py) and carries the difference into the routed start layout
(flow/eco.tcl, flow/eco_edits.tcl). signoff/kluang_xce_eco.toml signs the result off.

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
   * - dr21_controller_reset.patch
     - The fe and proc clock controllers' reset opens the functional gate at once and
       clears the gate status and second-pulse registers (design review DR-21).
   * - dr24_layout_revision.patch
     - PARAMS[11:8] reads LAYOUT_REVISION 1 (a constant 1 in bit 8 of the read
       data), and the model and benches expect it (DR-24). scripts/revision_check.sh
       reads the field on an RTL folder or a final netlist.

dr24_layout_revision.patch belongs to release 1.3's patch list only, applied after
dr21_controller_reset.patch to that release's own copy of the sources, so the 1.1
and 1.2 layouts are built without it.

dr21_controller_reset.edits.txt is the report that cone_diff.py writes for the patch
(``make eco-edits``), committed so that sign-off's rebuilt check and CI hold each run's
edits to it. ``cp build/kluang_xce/results/asap7/kluang_xce/eco/eco_edits.txt eco/dr21_controller_reset.edits.txt``
renews it after a change.

Metal-only ECOs
---------------

Release 1.3 carries DR-24 into the routed 1.2 layout without touching the base layers,
so every cell, fill included, stays where it is. ``make metal-edits`` runs
scripts/eco/spare_map.py on the 1.2 layout's own netlist and the netlist of 1.3's own
source copy. The layout's netlist is needed because its gates carry the names of the
1.0.1 synthesis; 1.1's synthesized netlist has the same logic under other names. ABC
first proves every register input and output port equal except the changed ones, with
scan held off and the scan outputs left out, as in sign-off's equiv. Random signatures,
as cone_diff.py uses them, cannot see a decode of one address out of 65,536, which is
what DR-24 adds, and cone_diff.py finds no change there. For each changed input, BDDs
of its cone then give the cheapest patch: a pin of that cone moved to a net that the
layout already has, or a few spare gates over such nets, taken from the nearest group
within 30 um. The edits and a report naming the spares taken go to the metal results
folder.

``make metal`` applies them with flow/metal_eco.tcl. Taken spares lose dont_touch
before their pins move. A net that gained a pin loses its wires and is routed again in
a session of its own from DEF, in which every other net is a special net so that the
router keeps its wires. Each try allows one more layer, from M3 up. A net that only
lost a pin needs no new route: it keeps its wires less the branch to that pin (the
shapes on the pin and back to the first point where the wiring branches or meets a pin
that stays), and is held with the others. Where such a branch can't be cut off cleanly,
or the rest would not join the net's remaining pins, the net is routed again instead,
and the log says why. The first clean try is spliced into the layout's DEF, from which
the metal variant's database is written with dont_touch set again on every spare that
was not taken. metal_layers.rpt in the variant's reports names the layers whose shapes
changed. signoff/kluang_xce_metal.toml holds every other layer under [frozen] layers,
so each layer left out of that list is a mask to be made again.

For DR-24 the patch is a single spare inverter (dr24_layout_revision.edits.txt, held to
each run by sign-off's rebuilt check). In the 1.2 layout, bit 8 of the read data takes
its ID term through the B input of gate ``_69894_``. That pin moves to
``spare_inv_r2_c2``, whose input is the existing term that is high for ID or PARAMS, 5
um away. Of the four nets changed, the term that gained the inverter's input and the
inverter's output are routed on M2 and M3 with V1 landings on M1. The term that lost
``_69894_/B`` and the group's tie net keep their wires less those branches. M1, V1, M2,
V2 and M3 change, and V0 and V3 to M9 stay as they were (run r16).
