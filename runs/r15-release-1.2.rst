r15: release 1.2 from a clean checkout
======================================

A clean clone of the repository in a new folder, with build/ linked to an empty
folder, at NUM_CORES 8 and SIGNOFF_CORES 8. The layout stages were started at once,
from commit e90b6cb, with ``make spare`` (the base flow to 1.0.1's layout, sign-off's
parasitics of that layout, the DR-21 ECO and the spare stage). Commit 2589324, which
adds the nine timing models to the views, landed while they ran; it changes views.mk,
scripts/views, tests/cases/views_lib, signoff/kluang_xce_spare.toml, the documents and
views/, and no input of a flow stage. The clone was then moved to 2589324 with no local
change, and ``make signoff`` there found every stage's stamp unchanged, built the views
and ran sign-off beside the own checks, while ``signoff run
signoff/kluang_xce_spare.toml --release`` ran beside it in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Verdict
   * - ``make spare`` (base flow to the final report 158 min, start parasitics, DR-21
       ECO, spare stage with about 50 min of detailed route)
     - e90b6cb
     - 5 h 44 min (00:42 to 06:26 UTC, beside other runs of this session)
     - exit 0
   * - views (``make -j3 views NUM_CORES=3``)
     - 2589324
     - 12 min
     - every view written, none naming the checkout
   * - ``make signoff``
     - 2589324
     - 50 min (sign-off 35 min, the own checks beside it until the end)
     - SIGNOFF PASS, every own check passing
   * - ``signoff run signoff/kluang_xce_spare.toml --release -j 7``
     - 2589324
     - 34 min, beside ``make signoff``
     - SIGNOFF PASS

Verdict lines::

  SIGNOFF PASS kluang_xce_spare: 30 passed; not applicable: lock, antenna, levels, faults   (make signoff)
  SIGNOFF PASS kluang_xce_spare: 30 passed; not applicable: lock, antenna, levels, faults   (--release)
  PASS  rebuilt      14 of 14 items passed, 3 s
  PASS  frozen       7 of 7 items passed, 314 s
          note: clock_tree: frozen.except allows 69 changes
          note: logic: frozen.except allows 69 changes
  PASS  equiv        6 of 6 items passed, 330 s
  PASS  record       18 of 18 items passed, 0 s

The own checks of ``make signoff`` (clock tree at SS and FF, cell mix, outline, pulse
check on the RTL and the final netlist, scan shift, reset X-check on the RTL and the
netlist, random-start reset check and the spare check) all passed, with
signoff/pending empty. Sign-off's ECO figures are r14's: cells_added 552,
cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 24,472.

The clone stood outside the folder that holds the specification's lock, so both runs
give the lock check as not applicable ("there is no ../shared/lock, so nothing was
compared"). The lock files are the same at 2589324 as in the working checkout, where
``signoff run signoff/kluang_xce_spare.toml --only lock`` passed the same day.

Checksums (sha256) of the released files, equal to those of r14's build folder:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - kluang_xce.gds
     - 5a4008b9d0c6904db36c53947fe012fbd1a82e901f23bd53c8ee7633f36d9305
   * - kluang_xce.v (the spare stage's 6_final.v)
     - 21a259d99a9711be762550b0f4354d44c6c9ca7685dae009c0f0b2f5116e52f0
   * - kluang_xce_ss.spef (TT and FF identical, one extraction)
     - af7621b3474a7e1b97346f639b5ffc74c7028273cef2d93b3e1f2c9e18781f45

The base and ECO layouts inside this run rebuilt to 1.0.1's and 1.1's netlists
(b2ad173e...c27 and beb1cf74...f0ad).
