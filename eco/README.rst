Functional ECOs
===============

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
before their pins move. Only the nets that gained or lost a pin lose their wires, and
they are routed in a session of their own from DEF, in which every other net is a
special net so that the router keeps its wires. Each try allows one more layer, from
M3 up, and the first clean one is spliced into the layout's DEF, from which the metal
variant's database is written with dont_touch set again on every spare that was not
taken. metal_layers.rpt in the variant's reports names the layers whose shapes
changed. signoff/kluang_xce_metal.toml holds every other layer under [frozen] layers,
so each layer left out of that list is a mask to be made again.

In a first run of these scripts outside make (on a copy of the 1.2 layout), the DR-24
patch is a single spare inverter. In the 1.2 layout, bit 8 of the read
data takes its ID term through the B input of gate ``_69894_``; that pin moves to
``spare_inv_r2_c2``, whose input is the existing term that is high for ID or PARAMS, 5
um away. The four changed nets (the two terms, the inverter's output and its group's tie
net) routed on M2 and M3 with every other net held, leaving M1 to M4 and V1 to V3 to
be made again and V4 to M9 as they were. ``make metal`` and 1.3's sign-off have not
run yet.
