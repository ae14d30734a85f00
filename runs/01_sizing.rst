Sizing of the acquisition bank
==============================

Run: ``make floorplan HYPOTHESES=N`` for N = 4 to 7, each in a build folder of its own, on commit
71756cc (RTL of commit 330bc2e), synthesis at the slow corner with the high-rate constraints.

The plan asks for the HYPOTHESES value that brings the block nearest 105,000 cells while the
outline, sized at 62% utilization of cells and macros over the core at 1.5:1, stays under
7 mm2. Each hypothesis tile costs about 7,000 cells and 0.11 mm2 of standard-cell area.

.. list-table::
   :header-rows: 1

   * - HYPOTHESES
     - Cells (10 macros included)
     - Area, um2
     - Die, um
     - Die, mm2
   * - 4
     - 96,274
     - 3,561,749
     - 3066.24 x 2044.98
     - 6.27
   * - 5
     - 102,972
     - 3,669,559
     - 3115.20 x 2075.22
     - 6.46
   * - 6
     - 109,995
     - 3,782,435
     - 3165.60 x 2109.24
     - 6.68
   * - 7
     - 117,096
     - 3,895,703
     - 3215.04 x 2143.26
     - 6.89

An earlier run of the same flow at 12 hypotheses gave 150,526 cells and a 7.92 mm2 die, over
the outline. The bank came out 24% larger than the plan's estimate (6,590 cells a tile against
5,500), and the FIFOs and decoder port, with their storage in flops, about 2.5 times larger.

We chose HYPOTHESES = 5: 102,972 cells, 2,028 under the target, against 4,995 over at 6. The
acquisition time is inversely proportional to the count, so a dwell covers 5/12 of the rate
range that the plan assumed. The die is computed with each flop counted at the size of its scan
twin, because the scan swap comes before placement.
