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
