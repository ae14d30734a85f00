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

Second sign-off run
~~~~~~~~~~~~~~~~~~~

After those fixes and the testbench's new checks, the whole sign-off ran again on commit 05ac08e,
on the layout that ``make layout`` built at commit f52104f (the flow, constraints and RTL are the
same at both). It ended SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels, faults and
record had nothing to judge. Setup slack was +0.751 ns, hold +0.103 ns, static drop 0.12% (VDD)
and 0.07% (VSS) at 125.8 mW, mutants 26 of 30 and 20 of 20, coverage 98.9% of lines and 98.0% of
branches. The kit's DRC deck took 85 minutes. runs/excerpts/signoff_full_05ac08e.txt has its
summary.

Own checks
----------

* Equivalence of the synthesized and final netlists to the RTL, scan held off: proved.
* Four-state outputs after reset on RTL, synthesized and final netlists: no unknown control output.
* Clock switch on RTL, synthesized and final netlists, three seeds each: no runt pulse, stops of
  26 to 92 ns.
* Scan shift on the final netlist: 16 chains of 1,183 to 1,184 flops, zeros, ones and a walking
  one unloaded as loaded.
* Idle-to-full-load power: 42.1% (limit 15%) with the link quiet in the idle window, not met; see
  the Slot Synchronizer Integration note.

Testbench after the first pass
------------------------------

The first run's mutants caught 17 of 30 over all modules. New checks in the testbench, each
worked out from the specification, took that to 26 of 30 (20 of 20 in control logic): loop
rounding at the reset gains, late events at the ring, acquisition dwells on one lane, on a still
tile and up to counter saturation, a fractional high-rate reciprocal on two lanes, the old-rate
mapping after a second pair of rate switches, a register read clocked by scan_clk in test mode,
scan_out held low outside scan mode in every run, FRAME_SLIP, write-only registers, the loop's
period correction at its limit, and dropouts withdrawn at several points of their entry. No check
found the RTL wrong. The 12 runs take about 5 seconds together.

Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test catches it
   * - First stage of the decoder side's reset synchronizer never reset
     - The decoder side still waits for the reset handshake, so only the cycle in which
       dec_extrinsic_ready rises moves, and the specification does not fix that cycle.
   * - Ingress clock gate's test enable inverted
     - The mappers are then never gated. While the gate would be shut they hold no valid event,
       so only power changes.
   * - scan_mode stuck at 1 on a scan output gate
     - The gate's other input is tied low in the RTL and joins its chain only in the layout.
   * - A mapper's symbol product never reset
     - It reaches only mapped_symbol, which every consumer ignores until mapped_valid, whose
       path is reset.

Whether the last one is proved to change no output varies from run to run. When it is, it is
redrawn and the replacement is caught (27 of 30).
