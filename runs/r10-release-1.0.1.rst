r10: release 1.0.1, rebuilt from a clean checkout
=================================================

Release 1.0 (layout r09) passed ``--release`` on r09's own build folder, but a
rebuild of its commit from a clean checkout failed the rebuilt check on the three SDC
views. Three causes were found in the rebuilt files, and each was fixed at commit
f3179ca:

.. list-table::
   :header-rows: 1

   * - Found in
     - Cause
     - Fix
   * - views/kluang_xce_*.sdc, line 2
     - The provenance line gave the sha256 of 6_final.odb, whose bytes differ between
       two builds of the same layout.
     - The line names the sha256 of the final netlist (6_final.v), which a rebuild
       reproduces.
   * - 6_final.v, SPEF and database
     - A net was named ``u_edge_fifo.pointer_binary$func$<checkout>/rtl/edge_fifo.v:130$12722.$result[4]``:
       Yosys names a function call's result after the source file, and the flow read
       the RTL by full paths. The src attributes of 1_2_yosys.v held the paths too.
     - flow/config.mk names the RTL relative to the checkout, in which the Makefile
       runs the flow. ``scripts/views/check_no_paths.py`` fails ``make views`` when any
       view holds the checkout's or the build folder's path; tests/cases/release
       shows it failing on a netlist with such a net name, and ci-own runs it on
       CI's synthesized and placed netlists.
   * - GDS and SPEF views
     - The GDS library and structure records and the SPEF's ``*DATE`` line carry the
       time they were written.
     - ``scripts/views/fixed_dates.py`` zeroes the twelve date words of every BGNLIB
       and BGNSTR record, as KLayout writes them with timestamps off, and sets
       ``*DATE`` to a fixed text. Every other byte is copied; tests/cases/release
       holds the bad streams.

The stage stamps now name files relative to the checkout as well, so a build folder
serves a checkout in another folder (main's checkout took over this build without
rerunning a stage).

Cheap checks before the long run
--------------------------------

* Synthesis of f3179ca in the working checkout and in a fresh clone in another
  folder gave byte-identical 1_1_yosys_canonicalize.rtlil and 1_2_yosys.v (sha256
  e786e754...32ca), with no absolute path in either. Its ``$12722`` matches r09's
  name, so the netlist differs from r09's only in that string and in the src
  attributes.
* A first clean clone of f3179ca (build from an empty folder, 73 minutes to the
  views) gave LEF, the three Liberty views and the lane pin table byte-identical to
  r09's committed ones; the SDC views differed only in line 2. Those three files
  were committed from that build (368b65d).
* ``make views`` run twice on that layout, into two folders, gave identical files,
  GDS and SPEF included.

The release run
---------------

A clean clone of 368b65d in a new folder, build/ linked to an empty folder, on this
15-core, 48 GB machine at the Makefile's NUM_CORES of 8: ``make signoff`` took 96
minutes (01:58 to 03:34 UTC, with an ECO run sharing the machine during its detailed
route), then ``signoff run signoff/kluang_xce.toml --release -j 8`` took 14 minutes.

``make signoff``::

  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults
  clock_tree_slow  PASS    clock_tree_fast  PASS    cell_mix  PASS    outline  PASS
  pulse_rtl        PASS    pulse_netlist    PASS    scan_shift PASS   reset_xcheck PASS
  reset_xcheck_netlist PASS

``--release``::

  PASS  lock         2 of 2 items passed
  PASS  rebuilt      8 of 8 items passed
  PASS  slack        66 of 66 items passed
  PASS  clocks       27 of 27 items passed
  PASS  electrical   19 of 19 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       18 of 18 items passed
  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the figures with runs/signoff.csv (written by r09) and
found them within its 2%. They are equal to r09's:

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - Setup slack, SS
     - +20.356 ps
     - +20.356 ps
   * - Hold slack, FF
     - +7.573 ps
     - +7.573 ps
   * - Clock slew
     - 28.0 ps
     - 27.967 ps
   * - IR drop
     - 1.64%
     - 1.64%
   * - Power
     - 164.6 mW
     - 164.6 mW
   * - Synthesized / placed cells
     - 45,668 / 51,513
     - 45,668 / 51,513
   * - Wire length
     - 302,184 um
     - 302,184 um

Release files
-------------

Built by ``make views`` (not committed). Each checksum is over the whole file and is
compared exactly: the GDS and SPEF dates are fixed by the generator. The first clean
build (f3179ca, another folder) gave the same three sums.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - kluang_xce.gds
     - 7a7812c390b8100d02d42e34086a4e4453b732854b8d5c98e9637141371b6a46
   * - kluang_xce.v
     - b2ad173e592c765ba2b99d1f03be61edf52399e61ecc0005f91a52c4e3208c27
   * - kluang_xce_ss.spef, _tt.spef, _ff.spef (one extraction)
     - 0b57c05db667385b9b5a9560b39a3b9e042a15c34b95b70e4aa3d6549030b8d6

``make check-views-sdc`` on this build timed the committed SDC views against the
release run's sign-off: every mode and corner within 0.63 ps (shift SS hold +0.626 ps
the largest).

The flow's own 6_final.gds still carries its write time; only the view is the
release file. Figures that rest on the SRAM (its paths, the proc insertion delay, its
power and the IR drop over it) use the typical-only model and are estimates.
