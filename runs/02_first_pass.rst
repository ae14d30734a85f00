First full pass to GDS and sign-off
===================================

Runs: ``make layout``, ``make clock_report`` and ``make verify`` on commit f52104f (RTL of commit
c025a28), and ``signoff run signoff/slot_sync.toml`` in full on the layout of commit dc9bbcb,
whose cells, wiring and slack are the same.

Layout
------

The flow runs synthesis, floorplan, macro and pin placement, scan flop swap, the power grid,
placement with scan stitching, the clock tree with repair in every mode at the slow and fast
corners, global and detailed routing with antenna repair and fill, the final reports and the GDS
merge. It takes about 9 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns (slow)
     - TNS, ns
     - Hold WNS, ns (slow / fast)
     - Other
   * - Synthesis (ideal clocks, fan-out wires)
     - -1.046
     - -56.3
     -
     - 106,054 cells, 18,947 registers
   * - Clock tree
     - +0.684
     - 0
     - +0.182 / +0.100
     - 64% utilization
   * - Global route
     - +0.687
     - 0
     - +0.217 / +0.101
     - 7 gcell edges over the reduced capacity, none over the real tracks
   * - Final, high_rate
     - +0.747
     - 0
     - +0.256 / +0.115
     - 124,235 cells, 64.4%, 7.38 m of wire, 0 router DRC, 0 antenna
   * - Final, low_rate
     - +1.677
     - 0
     - +0.256 / +0.115
     -
   * - Final, scan_shift
     - +0.971
     - 0
     - +0.256 / +0.115
     -

Global routing first overflowed by 8,589 tracks in a 40 um gap between the ring columns and along
the east edge, where the read data of the lower ring rows crosses the macro rows, which block
Metal2 and Metal4. An 80 um column gap (two halos, so no rows inside) and a 40 um east passage cut
that to 109 tracks, and a Metal2 reduction of 0.5 in place of 0.65 to the 7 edges above. Gaps of
100 and 60 um left rows in the passages and were worse (3,602).

Clock trees
-----------

``make clock_report`` on the final layout, extracted wires, late arrivals with the 5% derate:

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Sinks
     - Insertion, ns
     - Skew, ns
   * - core_clk, high_rate
     - 15,263
     - 2.065 to 2.630
     - 0.565
   * - core_clk, low_rate
     - 15,263
     - 2.014 to 2.579
     - 0.565
   * - clk_hi
     - 1,100
     - 2.443 to 2.787
     - 0.344
   * - tdc_clk
     - 2,416
     - 1.666 to 1.737
     - 0.071
   * - hclk
     - 177
     - 0.959 to 1.016
     - 0.057

Every SRAM clock pin arrives 0.16 to 0.31 ns ahead of its earliest capture register. All paths
between branches meet setup and hold. The core_clk skew of 0.565 ns is near the 0.6 ns limit: it
comes from the ring SRAMs' read data registers, which are the latest sinks of the ring branch.

Sign-off
--------

The whole sign-off ran with ``-j 10``. Its failures were:

* crossings: hresetn, then listed as an asynchronous reset, into the bus phase and ready registers.
  hresetn is now an hclk input released synchronously, as AHB-Lite has it, and the entry no longer
  names it.
* parasitics, power and ir: the 16 scan output buffers had brackets in their cell names, which the
  extraction wrote escaped and the timing and power runs then did not match. They now have plain
  names.
* mutants: the bench caught 17 of 30 mutants drawn over all modules (26 needed).

The kit's DRC deck, its extra rules included, found nothing in the merged GDS (87 minutes). Density
was not checked, and the SRAMs are black boxes to both decks. The run ended SIGNOFF FAIL with 24
checks passed and mutants, crossings, parasitics, power and ir failed. Its figures are in
runs/signoff.csv.

Everything else passed: lock, design, size, bench, coverage, gatesim (24 runs on both netlists),
structure, equiv, rtl, placement, macros, grid, routing, antenna, lvs, corners, electrical,
slack (60 items, all three modes), clocks, sdc, constrained and exceptions.

Own checks
----------

* Equivalence of the synthesized and final netlists to the RTL, scan held off: proved.
* Four-state outputs after reset on RTL, synthesized and final netlists: no unknown control output.
* Clock switch on RTL, synthesized and final netlists, three seeds each: no runt pulse, stops of
  26 to 92 ns.
* Scan shift on the final netlist: 16 chains of 1,183 to 1,184 flops, zeros, ones and a walking
  one unloaded as loaded.
* Idle-to-full-load power: 43.4% (limit 15%), not met; see the Slot Synchronizer Integration note.
