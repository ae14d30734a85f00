Root gates, timed scan enable and the frozen outline
====================================================

Runs: ``make layout``, ``make clock_report`` and ``make power_ratio`` on commit 296b278, which
brings the root gates of the dropout revision into the flow of commit a83a2c6, and
``signoff run signoff/slot_sync.toml --only sdc,constrained,exceptions,slack`` on that layout.
Two trials on the RTL before the revision led to the flow's changes. The layout took 11.6
minutes on 6 threads.

Flow changes
------------

The floorplan now takes the frozen die of 3,131.04 by 2,086.56 um as given. The floorplan check
holds the utilization that follows to 62% within 4 points, and still fails the bad case.

The clock root is found from the clock pins. The walk collects the muxes and gates ahead of the
registers, the switch's own registers and the register that drives each gate's enable, 46 cells
with the revision's nine root gates. A first trial placed the enable flops in the root block as
they were, and core_clk insertion at the tree rose from 2.68 to 3.17 ns (estimated wires). The
tree builder had grouped each gate with the enable flops beside it and hung the group on a leaf
of the always-on tree, eight buffers deep:

::

    u_core_test_mux.u_cell/X           0.58
    clkbuf_leaf_3__000693_/X           1.87
    u_gate_ingress.u_cell/GCLK         2.10
    u_slot_mapper2.partial_symbol[9]   3.15

The always-on registers of each root net now take a buffer of their own in the root block, so
the net into the gates stays inside the block. At the tree, core_clk insertion then fell to
2.55 ns on the same RTL.

scan_shift now holds scan_mode alone, and scan_en is a scan_clk input with the 16 ns port
budget. The placer's own buffering had given scan_en chains of up to 33 single-drive inverters
and buffers, 12.9 ns at the slow corner. The flow now builds a tree of its own after the chains
are stitched (19,063 loads, 2,726 buffers, six levels of at most eight loads) and holds its
buffers. A trial without that hold lost the upper levels in the tree stage, whose repair strung
the leaves on inverter chains again. The buffers' nets take other names than the buffers, since
the parasitics' name map joined the two and left 2,110 nets unannotated in that trial.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (f52104f)
     - This run (296b278)
   * - Cells, synthesized / routed
     - 106,054 / 124,235
     - 106,584 / 127,280
   * - Utilization, floorplan / routed
     - 62.0% / 64.4%
     - 62.2% / 65.2%
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +0.747 / +1.677 / +0.971 ns
     - +0.779 / +0.840 / +0.855 ns
   * - Hold WNS, slow / fast
     - +0.256 / +0.115 ns
     - +0.296 / +0.119 ns
   * - Router markers, overflow after repair
     - 0, 7 gcell edges over the reduced capacity
     - 0, 6 gcell edges one track over the reduced capacity
   * - core_clk insertion and skew, slow, high_rate
     - 2.630 ns, 0.565 ns
     - 2.712 ns, 0.425 ns
   * - clk_hi insertion and skew, slow
     - 2.787 ns, 0.344 ns
     - 2.852 ns, 0.401 ns
   * - tdc_clk insertion and skew, slow
     - 1.737 ns, 0.071 ns
     - 1.663 ns, 0.060 ns
   * - scan_en to SCE, slow
     - 12.9 ns, not timed
     - 5.7 ns, setup slack +16.3 ns
   * - Idle / full-load standard-cell power
     - 29.9 / 71.1 mW (42.1%)
     - 6.80 / 72.06 mW (9.4%)

Every clock report passed. The latest core_clk sinks are those of the small loop and registers
branches (2.69 and 2.71 ns), which the tree delays to meet the others, and the latest clk_hi
sinks are the switch's own flops (2.85 ns) behind the clock pin. The loop gate drives 31 buffers
for 146 flops. Each SRAM clock pin leads its capture register by 0.20 to 0.31 ns.

The repair after the tree put single-drive buffers between the levels of the scan_en tree,
where the slew reaches 0.98 ns, so the tree takes 5.7 ns against 3.7 ns estimated at placement.
It meets the budget with 16 ns to spare, and we left it.
