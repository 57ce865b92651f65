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
       u_fe_core.g_aligner[3].u_aggressor_aligner.newer_data[22]/D; stopped there
   * - 5
     - 8 ps
     - new cells padded by two sites in legalization (12 threads): 392 violations, then
       DRT-1231 on the same SE pin as attempts 2 to 4 at the second iteration; stopped

The padding did not help, so a new cell beside the pin is not the cause, and the
padding was taken out of the script again. The pin had access in r06's route. What
changes for it in the ECO is the incremental global route and the rerouted nets around
it; its neighbourhood and guides were not inspected. The next step is to look at that
pin in the ECO's database, or to take every wire off and route again from the guides.

Attempt 6 (eco.tcl of commit 2d78406, 6 threads, r06's database copied aside): the
incremental route met DRT-1231 again; the stage then took the wires off all 50,121
signal nets and routed again from the guides. That route ended with 60 violations
(11,030 after the first iteration, 1,722 after the third), so the ECO layout is not
clean and was not signed off; the violations have not been read yet.

Not done: no ECO attempt reached a routed layout, so none was signed off. Attempt 5 ran
at 12 threads, the others at 8.
