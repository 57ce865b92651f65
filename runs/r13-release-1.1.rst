r13: release 1.1 from a clean checkout
======================================

A clean clone of commit 95fdc78, with build/ linked to an empty folder, at NUM_CORES 8:
``make signoff`` (the base flow to 1.0.1's layout, sign-off's parasitics of that layout,
the DR-21 ECO, the views, then sign-off of the ECO layout beside the own checks), and
after it ``signoff run signoff/kluang_xce_eco.toml --release``.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Verdict
   * - ``make signoff``
     - 139 min (base flow to the final report 71 min, start parasitics 4 min, ECO stage
       46 min with 33 min of detailed route, views and sign-off 18 min)
     - SIGNOFF PASS, every own check passing
   * - ``signoff run signoff/kluang_xce_eco.toml --release``
     - 16 min
     - SIGNOFF PASS

Verdict lines::

  SIGNOFF PASS kluang_xce_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS kluang_xce_eco: 31 passed; not applicable: antenna, levels, faults   (--release)
  PASS  frozen       6 of 6 items passed, 165 s
          note: placement: frozen.except allows 6 changes
          note: clock_tree: frozen.except allows 12 changes
  PASS  equiv        6 of 6 items passed, 199 s
  PASS  rebuilt      9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The own checks of ``make signoff`` (clock tree at SS and FF, cell mix, outline, pulse
check on the RTL and the final netlist, scan shift, reset X-check on the RTL and the
netlist, random-start reset check) all passed, with signoff/pending empty.

Sign-off's ECO figures: cells_added 9, cells_removed 6, cells_resized 0, cells_moved 0,
nets_rerouted 23,432. Setup +21.724 ps, hold +6.645 ps, 51,516 placed cells, as in
r12.

Checksums (sha256) of the released files, equal to those of r12's build folder:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - kluang_xce.gds
     - 925d4b041e2ba2404c7ecdcdffaded3d0ffb6a2651010d0f23fdb19f83e6e2ff
   * - kluang_xce.v (the ECO's 6_final.v)
     - beb1cf7473c26bbf4d50c156fa85b93fd76f8b7cc374bff9a6cc60075741f0ad
   * - kluang_xce_ss.spef (TT and FF identical, one extraction)
     - c8312c8bbd7082a93fc7fdfa5f9bded551f8c43c8b072433315c64c745ab21b4

The base layout inside this run rebuilt to 1.0.1's netlist
(b2ad173e592c765ba2b99d1f03be61edf52399e61ecc0005f91a52c4e3208c27).
