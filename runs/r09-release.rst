r09 release run
===============

``signoff run signoff/kluang_xce.toml --release -j 8`` ran on commit 7dd769f, on
the build of r09 in this checkout. Every stage of that build, synthesis included,
ran from the committed files at 0051abb, whose flow and constraints equal the
release commit's. The build folder was not emptied first, and no fresh clone was
rebuilt from scratch, since that takes about three hours here.

::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  slack        66 of 66 items passed
  PASS  clocks       27 of 27 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with runs/signoff.csv, written by r09's
``make signoff RECORD=1``, and found them equal. Beside it, on the same build:
``make check-views-sdc`` (every mode and corner within 0.63 ps of sign-off),
``make test-views``, ``make test-views-sdc``, ``make test-own-checks`` and
``make ci-own`` passed, each bad input failing its check.

Release files built by ``make views`` from r09 (not committed):

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - kluang_xce.gds
     - 8f9931c51e6fa3585c4f16df39a825a419e9acd43e7cd3d3e7d491ccd73a2656
   * - kluang_xce.v
     - 39a650c1990e96c156a545521af1dd951f707337ea7c8301056cd32007ee93ce
   * - kluang_xce_ss.spef
     - edde579d847d423a9de20c034e8a9916d9a05c6e394f80c730a9dc646b68405f
   * - kluang_xce_tt.spef
     - edde579d847d423a9de20c034e8a9916d9a05c6e394f80c730a9dc646b68405f
   * - kluang_xce_ff.spef
     - edde579d847d423a9de20c034e8a9916d9a05c6e394f80c730a9dc646b68405f
