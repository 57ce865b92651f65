Run records
===========

One row per run that decided something. WNS and TNS are setup slack at SS with the
mode's SDC, hold is the worst hold slack at FF (from r06 on, the worst of signoff's
corners), both in ps. Overflow is the global
router's, DRC the detailed router's count. Area is the standard-cell area without
taps, in um2. A dash means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (func, shift, capture)
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Area
   * - r01
     - a9f8d00 with AGGRESSORS = 6
     - placement
     - 65.5 (flow SDC)
     - 0
     - not judged
     - \-
     - \-
     - 5,768
   * - r02
     - a9f8d00
     - placement
     - 94.5, 716.9, 94.5
     - 0
     - -16.9 before the clock tree
     - \-
     - \-
     - 6,340

   * - r03
     - a9f8d00, first CTS hooks
     - clock tree, hold repair stopped
     - \-
     - \-
     - -15.3 after 9,601 buffers
     - \-
     - \-
     - +6.6% in repair

   * - r04
     - 360b7ab
     - clock tree
     - 22.3, 709.6, 22.3
     - 0
     - -12.5 (414 fe_clk endpoints)
     - \-
     - \-
     - 47,713 cells

   * - r05
     - 64c9162 in part (build lead-b)
     - clock tree
     - 22.0, 595.6, 22.0
     - 0
     - 3.8 (func), -6.2 (shift, 6 endpoints)
     - \-
     - \-
     - 49,171 cells

   * - r06
     - 3a5f088
     - GDS and the whole sign-off run
     - 35.4, 630.7, 35.4
     - 0
     - -9.0 (FF), -11.5 (shift, SS)
     - 0
     - 0 (router); 204 DRC markers
     - 49,404 cells, 6,947.7 um2

   * - r07
     - ECO on r06 (flow/eco.tcl)
     - ECO, five attempts stopped
     - \-
     - \-
     - -5.7 (shift, lane_tie[3]) inside the ECO
     - \-
     - 99 after two iterations, then DRT-1231
     - +57 hold buffers

   * - r07, attempt 6
     - ECO on r06, eco.tcl of 2d78406
     - ECO: DRT-1231 again, then every wire off and routed from the guides
     - \-
     - \-
     - not judged
     - \-
     - 60 router violations left
     - +57 hold buffers

   * - r08
     - 2d78406
     - GDS and the whole sign-off run
     - 38.8, 627.5, 38.8
     - 0
     - -0.98 (capture, FF, one endpoint); shift SS +20.4
     - 0
     - 0 (router); no M6.W.2 or V7.M7.EN.1
     - 51,622 cells, 7,159.8 um2

   * - r08-eco
     - ECO on r08, eco.tcl of 2b32313
     - ECO, GDS and the whole sign-off run
     - 39.0, 475.7, 39.0
     - 0
     - +8.6
     - \-
     - 0 (router)
     - +5 hold and 3 slew buffers, 22 registers moved

   * - r09
     - 0051abb (sign-off on 0956635)
     - GDS and the whole sign-off run: SIGNOFF PASS
     - 20.4, 670.6, 20.4
     - 0
     - +7.6
     - 0
     - 0 (router); drc passes
     - 51,513 cells, 7,166.3 um2

   * - r10
     - f3179ca (release 1.0.1 at 368b65d), clean checkouts
     - GDS and the whole sign-off run with --release: SIGNOFF PASS
     - 20.4, 670.6, 20.4
     - 0
     - +7.6
     - 0
     - 0 (router); drc passes
     - 51,513 cells, 7,166.3 um2, equal to r09

   * - r11
     - functional ECO for DR-21 on r10's layout, five tries of flow/eco.tcl
     - ECO detailed route, five tries; not closed
     - \-
     - \-
     - \-
     - \-
     - 98 at best (router)
     - 6 registers replaced, 2 NAND2 added

   * - r12
     - 95fdc78, functional ECO for DR-21 on r10's layout, every net routed again from
       the global routes
     - ECO layout and the whole sign-off run (signoff/kluang_xce_eco.toml): SIGNOFF PASS
     - 21.7, 631.7, 21.7
     - 0
     - +6.6
     - \-
     - 0 (router); drc passes
     - 51,516 cells, 7,167.1 um2

   * - r13
     - 95fdc78 (release 1.1), clean checkout
     - GDS and the whole sign-off run with --release: SIGNOFF PASS
     - 21.7, 631.7, 21.7
     - 0
     - +6.6
     - 0
     - 0 (router); drc passes
     - 51,516 cells, 7,167.1 um2, equal to r12

   * - r14
     - 140e973 (release 1.2, spare cells), working checkout
     - GDS and the whole sign-off run: SIGNOFF PASS
     - 24.8, 631.5, 24.8
     - 0
     - +0.7
     - 0
     - 0 (router); drc passes
     - 52,137 cells, 7,235.5 um2

   * - r15
     - 2589324 (release 1.2), clean checkout, layout stages from e90b6cb
     - GDS and the whole sign-off run with --release: SIGNOFF PASS
     - 24.8, 631.5, 24.8
     - 0
     - +0.7
     - 0
     - 0 (router); drc passes
     - 52,137 cells, 7,235.5 um2, equal to r14

   * - r16
     - the commit that adds its record (release 1.3, DR-24 in metal on r14's
       spares), working checkout
     - metal-only ECO, GDS and the whole sign-off run: SIGNOFF PASS
     - 24.8, 631.5, 24.8
     - 0
     - +0.7
     - \-
     - 0 (router); drc passes
     - 52,137 cells, 7,235.5 um2, equal to r14

   * - r17
     - cf680dd (release 2.0, a new layout of rtl/ at 9db484a), working checkout,
       empty build folder
     - GDS and the whole sign-off run: SIGNOFF PASS
     - 6.8, 650.4, 6.8
     - 0
     - +7.5
     - 0
     - 0 (router); drc passes
     - 52,944 cells, 7,299.9 um2

   * - r18
     - ba41d78 for the flow, ee300dc for views and sign-off (release 2.0), clean
       clone on a machine with an empty build cache
     - GDS and the whole sign-off run with --release: SIGNOFF PASS
     - 6.8, 650.4, 6.8
     - 0
     - +7.5
     - 0
     - 0 (router); drc passes
     - 52,944 cells, 7,299.9 um2, equal to r17
   * - r19
     - 960843d for the flow, 8a00b1b for views and sign-off (lane port regions of
       x01, LAYOUT_REVISION 2; not a release), clone with an empty build folder
     - GDS and the whole sign-off run, with and without --release: SIGNOFF PASS
     - 50.9, 608.9, 50.9
     - 0
     - +3.6
     - 0
     - 0 (router); drc passes
     - 52,574 cells, 7,265.3 um2
   * - r20
     - 89851e3 for the flow, 86a06d8 for the final stage with the hold ECO, b889473
       for views and sign-off (release 2.1), clean clone with an empty build folder
     - GDS and the whole sign-off run, with and without --release: SIGNOFF PASS (the
       first sign-off, before the hold ECO, failed hold at FF by 1.8 ps on one SRAM pin)
     - 59.4, 631.0, 59.4
     - 0
     - +3.8
     - 0
     - 0 (router); drc passes
     - 52,490 cells, 7,248.3 um2

Records: `r01 <r01-trial-placement-a6.rst>`_, `r02 <r02-placement-a7.rst>`_,
`r03 <r03-clock-tree-hold.rst>`_, `r04 <r04-clock-tree-hb.rst>`_, `r05 <r05-clock-roots.rst>`_, `r06 <r06-first-signoff.rst>`_, `r07 <r07-eco.rst>`_, `r08 <r08-second-signoff.rst>`_, `r08-eco <r08-eco.rst>`_, `r09 <r09-third-signoff.rst>`_, `r10 <r10-release-1.0.1.rst>`_, `r10 reset starts <r10-reset-start-release.rst>`_, `r11 <r11-eco-dr21.rst>`_, `r12 <r12-eco-dr21-closed.rst>`_, `r13 <r13-release-1.1.rst>`_, `r14 <r14-spares.rst>`_, `r15 <r15-release-1.2.rst>`_, `r16 <r16-metal-eco-dr24.rst>`_, `r17 <r17-release-2.0.rst>`_, `r18 <r18-release-2.0.rst>`_, `r19 <r19-lane-port-regions.rst>`_, `r20 <r20-release-2.1.rst>`_.
Experiments, placement only: `x01 <x01-dr22-port-register-regions.rst>`_.
