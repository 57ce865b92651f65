r07: ECO on the routed block
============================

The ECO stage (flow/eco.tcl, ``make eco``) works on r06's 6_final.odb with the final
SPEF read at both corners, so that its hold figures are signoff's: it found the SRAM
read address at -8.956 ps at FF, as signoff did. It upsizes the three controllers'
register clock buffers from BUFx4 to BUFx12f and repairs hold with HB delay cells and
buffers, then routes the changed nets again.

Attempts, in order:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold margin
     - Result
   * - 1
     - 15 ps
     - 2,758 endpoints inside the margin and +2.3% of cell area; stopped in legalization
       (DPL-0033), because each wider BUFx12f overlapped the fixed OR beside it
   * - 2
     - 8 ps
     - 281 endpoints inside the margin, 57 hold buffers, 1,057 nets routed again
       (detailed route from 1,466 violations to 99 in two iterations); stopped at
       DRT-1231, an SE pin of a scan flop without an access point after the legalizer
       had moved its neighbours
   * - 3
     - 8 ps
     - unchanged cells locked during legalization: 542 nets routed again, 398 violations
       and 60 after one iteration, then DRT-1231 on the same SE pin
       (u_fe_core.g_checker[2].u_lane_checker.previous[19]), so the cause is not the
       neighbours' moves; the retry could not find the instance, because it stripped
       the escapes that the database keeps in instance names
   * - 4
     - 8 ps
     - the retry looks the instance up by its escaped name: it took net5760 (the SE pin's
       scan_en branch) off and routed again (467 violations, then 60 after the first
       iterations), and met DRT-1231 on another pin,
       u_fe_core.g_aligner[3].u_aggressor_aligner.newer_data[22]/D; its third route was
       running when this record was written

Both pins had access in r06's route, and in attempts 3 and 4 only the new and resized
cells moved, so a new cell placed beside each pin is the likely cause; the pins'
neighbourhoods were not inspected. The ECO script now
pads new cells by two sites on either side during legalization. That change has not
been run yet.

One hold miss is out of the ECO's reach. lane_tie[3] to its port register misses hold by
5.7 ps in shift mode against scan_clk, and any delay added on that input eats into the
lane's func-mode setup at SS, which the repair will not trade. It needs either a
useful skew on that register's clock or a shift-mode exception on the port registers' D
pins, which take no data while scan_en is 1, with its proof.

Not done: the sign-off of the ECO's layout.
