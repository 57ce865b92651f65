r03: first clock tree, hold repair out of buffers
=================================================

The first clock tree on the placed database of r02 (commit a9f8d00, flow hooks
flow/cts_pre.tcl and flow/cts_post.tcl as first written). The SRAM clock pins were
taken off the clock nets before the tree and put on the leaf of their bank's nearest
flop after it, and the SDC was read again against the built tree. Repair then ran
with a hold margin of 15 ps.

.. code-block:: text

   [INFO RSZ-0046] Found 4959 endpoints with hold violations.
        final |       0 |    9601 |            0 |    +6.6% | -15.292 | -4379.205 | u_proc_core.g_slot[3].u_bank_b.u_sram.u_macro/wdata_in[31]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints in the repair log are of three kinds: the lane port registers (the
inputs' minimum delay is 0 against the mean clock arrival, so every port register
clocked at or after the mean misses hold by 10 to 20 ps at FF), the SRAM write-data
and address pins (50 ps of hold in a typical-only view, derated 10%, against a flop's
49 ps clock-to-output at FF), and the scan paths from QN straight into the next SI.
The worst endpoint moved from -19.8 ps to -15.3 ps over 9,601 buffers, which were
plain buffers because the platform's bar on *xp* cells also bars the HB delay cells.

Fix for the next run: the HB delay cells are freed for the post-tree repair only, the
hold margin comes down to 5 ps, the buffer cap rises to 30% of the cells, and the
database before repair is kept (4_1_tree.odb) so that the hold endpoints can be
counted by kind. Not reached: routing and every later stage.
