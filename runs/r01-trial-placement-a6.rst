r01: trial placement at AGGRESSORS = 6
======================================

The first full synthesis and placement, run to count cells before AGGRESSORS was
fixed. The RTL was that of commit a9f8d00 with the top's default at 6, the flow
scripts those of the same day's working tree (8 threads).

Synthesis gave 38,900 cells (8,412 um2 with the twelve SRAMs). The floorplan script
sized the core at 50% with every flop at SDFHx1 area, which gave a 170.28 x 113.52 um
die. After the scan swap, timing-driven placement and repair:

.. code-block:: text

   placed cells            39692 (and 3160 taps)
   cell area               5768.1 um2, SRAMs 3370.8 um2, core 17865.3 um2
   utilization             51.2%
   fe_clk     setup WNS     65.5 ps, TNS        0.0 ps, 0 failing endpoints
   proc_clk   setup WNS    134.3 ps, TNS        0.0 ps, 0 failing endpoints

Each slot adds an aligner, two banks, two SRAM wrappers and a distribution copy,
about 3,600 cells after repair. At 6 the block would stay 10,000 cells short of the
planned 50,000, and 7 comes nearest within the allowed 4 to 7. Nothing was added to
reach a size, so the block at 7 is smaller than the estimate. The architecture's
estimate of 14,000 cells for the banks and 7,000 for the aligners was high: the
synthesized banks take about 13,000 with their SRAM wrappers, the aligners 2,700.

Decision: AGGRESSORS = 7 (run r02).
