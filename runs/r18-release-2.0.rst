r18: release 2.0 from a clean checkout on a new machine
=======================================================

Release 2.0 (run r17) was signed off in the working checkout. This run repeats it from
a clean clone on a machine whose build cache was empty: no file of an earlier build was
on it. The clone was made at ba41d78 with build/ linked to an empty folder, and
``make final NUM_CORES=12`` ran from synthesis to GDS. The clone was then moved to
ee300dc, which adds the bench at AGGRESSORS 4, two CI steps and the lane port region
trial (run x01) behind a switch that is off by default; it changes no input of a flow
stage, and ``make final`` there found every stamp unchanged and ran nothing. The views
were built with ``make -j3 views NUM_CORES=3``, and ``make signoff SIGNOFF_CORES=8``
(views, own checks and sign-off) and ``signoff run signoff/kluang_xce.toml --release -j
7`` ran side by side in folders of their own.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Verdict
   * - ``make final NUM_CORES=12`` (detailed route 23 min)
     - ba41d78
     - 55 min (23:37 to 00:32 UTC)
     - exit 0
   * - ``make -j3 views NUM_CORES=3``
     - ee300dc
     - 6 min
     - every view written, none naming the checkout
   * - ``make signoff SIGNOFF_CORES=8``
     - ee300dc
     - 24 min (sign-off 23 min, the own checks beside it)
     - SIGNOFF PASS, every own check passing
   * - ``signoff run signoff/kluang_xce.toml --release -j 7``
     - ee300dc
     - 23 min, beside ``make signoff``
     - SIGNOFF PASS

Verdict lines::

  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults   (make signoff)
  SIGNOFF PASS kluang_xce: 30 passed; not applicable: frozen, antenna, levels, faults   (--release)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      14 of 14 items passed, 2 s
  PASS  bench        18 of 18 items passed, 435 s
  PASS  drc          3 of 3 items passed, 1222 s
  PASS  mutants      2 of 2 items passed, 1276 s

The clone stood inside the folder that holds the specification's lock, so the lock
check ran and passed in both runs (r17 gave it as not applicable). The bench ran with
the testbench of ee300dc, which takes its size from a define only when one is given,
and passed its 18 items as on r17. The own checks (clock tree at SS and FF, cell mix,
outline, spare check, revision, pulse check on the RTL and the final netlist, scan
shift, reset X-check on the RTL and the netlist, random-start reset check) all passed,
with signoff/pending empty.

Both runs gave the same figures, each equal to r17's row of runs/signoff.csv::

  setup_slack_ns=0.006763 hold_slack_ns=0.007519 cell_area_um2=7299.9 power_mw=164.84
  wire_length_um=3.0736e+05 timed_endpoints=51351 synth_cells=46152 exceptions=24

The own checks' figures are r17's too: insertion 258.8 and 301.3 ps, skew 19.6 and
49.9 ps at SS (fe_clk, proc_clk), skew 16.3 and 44.6 ps at FF, SLVT share 0.22%, 69
spare groups with none used, LAYOUT_REVISION 2 (PARAMS 0x00000207) on the final
netlist, eight chains of 1,001 and 1,002 flops.

Checksums (sha256) of the released files, equal to r17's:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - kluang_xce.gds (views)
     - 72aaf791b8e4b4f0d7e14e7ed7391cce802eae8147dbeeddc262e0ae56e4acc4
   * - kluang_xce.v (6_final.v)
     - 7f45105a80f4af88057f21d066662b53b6ceaac538bbcfc4fda113f960dab941
   * - kluang_xce_ss.spef (TT and FF equal, one extraction)
     - feab6b2a34370b52f20fd8c8a6d88b9b2c30e5500064b0085a65f955e182d9e1
   * - 1_2_yosys.v (synthesis)
     - 1652249406154bc61809c1c8f2445759fb36c4cadeff53bec8dd4698b09a3835

The placed database (3_place.odb, 4ef5b3f8...5073) was byte-equal to r17's as well, and
every committed view in views/ equalled the one built here. ``make picture`` on this
final database gives a PNG byte-equal to r17's, so the layout picture of this run is
`r17-layout.png <r17-layout.png>`_.

Measured on this layout as well
-------------------------------

The lane register distance check (``make lane-distance``, scripts/lane_register_distance.tcl)
on the final database::

  lane_register_distance: FAIL, 36 of 480 beyond 20 um, median 5.46 um, worst 87.48 um
  (lane_edge[0], u_fe_core.u_lane_port.port_edge\[0\]$_DFF_P_)

This is DR-22 as listed, and the figures equal those given for r17.

The spare bound with several groups used, which had been measured on 1.2 only, with
scripts/spare_check.tcl and an edit that gives three south-row TIEHIs a load before
the check::

  taken r0_c1 r0_c3 r0_c6:  tiehi 14.63 um  33.53 um  port_amp[12] (42.15, 2.29)
  taken r0_c0 r0_c2 r0_c4:  tiehi 14.47 um  33.53 um  port_amp[12] (42.15, 2.29)
  taken r0_c4 r0_c5 r0_c6:  tiehi 22.63 um  42.07 um  port_data[162] (116.18, 3.10)

The columns are the check's own: for the register whose TIEHI would be farthest
with one more group used up, the nearest unused TIEHI and the next group's. With
three south-row TIEHIs taken, that bound fails at 33.53 um and 42.07 um (limit 30 um),
as it did on 1.2 (33.6 um), so on 2.0 too the bound holds with any one group used up
but not with several along the south edge. The edit was not committed as a test case.
It set dont_touch off on each taken TIEHI and connected its output to a new net with
an output port.

Not run
-------

* Extra DRC draws (``--seed``) were not made on this run. The deck covered 50 of the
  247 windows, as on r17.
* ``make check-views-sdc`` and ``make check-views-lib`` were not run again. Their
  inputs (final database, SPEF, netlist and views) are byte-equal to r17's.
* ``make ci`` was not run from this clone.
