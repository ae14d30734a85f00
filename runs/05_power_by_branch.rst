Power by clock and branch
=========================

Run: ``make power_ratio`` and ``make power_ratio_bad`` at commit a9202e8, on the final layout that
the second full sign-off passed (05ac08e), at the typical corner with the flow's parasitics. The
windows are the existing ones, full load from 85.0 to 89.0 us of the workload run and idle from
60.0 to 60.8 us of the dropout run.

How the branches are found
--------------------------

The power report follows each clock of the high_rate constraints from its source (the clock pins,
and the switch output for core_clk) through every buffer, mux and gate to the register and SRAM
clock pins. Each cell that matches ``u_gate_*`` opens a branch of its own, and the rest of a clock
is its always-on part. A walk stops at the source of another clock, so the switch's chains and
gates stay with clk_hi and clk_lo. Gates that the RTL adds later under the same prefix get their
own rows with no change to the scripts. A register's row takes its own power, and a tree cell's
takes its power with the net it drives, so the clock pins' load is in the tree. The report fails if
the cells' own power differs from the power groups by more than 1%, if a root gate is on no clock
tree, or if the two windows trace different branches (the bad case drops the ring branch from the
full-load report).

Results
-------

Power in mW. Registers are the branch's registers, tree its clock tree cells. The ratio and its
verdict are unchanged: 29.94 mW idle against 71.12 mW at full load, 42.1% against 15%.

.. list-table::
   :header-rows: 1

   * - Clock
     - Branch
     - Registers
     - Tree cells
     - Full load, registers
     - Full load, tree
     - Idle, registers
     - Idle, tree
   * - clk_hi
     - always-on
     - 1,100
     - 253
     - 3.05
     - 2.32
     - 2.67
     - 2.33
   * - clk_lo
     - always-on
     - 8
     - 24
     - 0.01
     - 0.07
     - 0.01
     - 0.07
   * - core_clk
     - always-on
     - 3,152
     - 499
     - 8.32
     - 6.35
     - 7.75
     - 6.37
   * - core_clk
     - u_gate_acquisition
     - 6,407
     - 1,090
     - 0.07
     - 0.00
     - 0.00
     - 0.00
   * - core_clk
     - u_gate_detector
     - 852
     - 188
     - 3.58
     - 1.54
     - 0.00
     - 0.00
   * - core_clk
     - u_gate_histogram
     - 700
     - 129
     - 2.38
     - 1.54
     - 0.00
     - 0.00
   * - core_clk
     - u_gate_ingress
     - 1,452
     - 231
     - 4.94
     - 2.59
     - 0.04
     - 0.00
   * - core_clk
     - u_gate_ring
     - 2,686
     - 583
     - 7.80
     - 6.55
     - 0.02
     - 0.00
   * - hclk
     - always-on
     - 177
     - 57
     - 0.21
     - 0.35
     - 0.21
     - 0.35
   * - tdc_clk
     - always-on
     - 2,416
     - 488
     - 5.97
     - 4.60
     - 5.32
     - 4.60

.. list-table::
   :header-rows: 1

   * - Part
     - Full load
     - Idle
   * - core_clk, whole clock
     - 45.66
     - 14.19
   * - tdc_clk, whole clock
     - 10.57
     - 9.92
   * - clk_hi, whole clock
     - 5.37
     - 4.99
   * - hclk and clk_lo
     - 0.64
     - 0.64
   * - Registers and clock trees
     - 62.25
     - 29.75
   * - Other standard cells
     - 8.87
     - 0.19
   * - All standard cells
     - 71.12
     - 29.94
   * - SRAMs (not in the ratio)
     - 44.90
     - 0.01

What it shows
-------------

* The five root gates work: their branches fall from 31.0 mW to 0.08 mW, which is leakage and
  the registers' output nets.
* The idle power is the always-on parts, 29.75 of 29.94 mW. The core's always-on branch takes 14.1
  mW, the tdc_clk tree and the FIFO write side 9.9 mW and clk_hi's decoder side 5.0 mW. Their tree
  cells alone draw 13.7 mW and do not change between the windows.
* Meeting 15% needs idle under 10.7 mW. The gates of the second revision of the dropout plan
  (loop, registers, ingress write and decoder) act on the three always-on parts that carry the
  idle power, and their branches will appear in this table once they are in the RTL.

Unchecked
---------

* Typical corner only, and the flow's single extraction, as for the ratio.
* Combinational cells are not given a branch. They are the "other standard cells" row.
* The acquisition branch is shut in both windows, because the workload runs no dwell, so its
  full-load figure does not show the bank's power under a dwell.
