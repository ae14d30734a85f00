Dropout power revision
======================

Runs: ``make power_ratio`` on the layout of the first full pass (f52104f), which called for the
change, then the revision's RTL (merged at 0b8091d) through a trial layout with the earlier flow
(85f2aa7), through the flow of run 07 (296b278), and through the final layout of commit efee03d,
which adds the port reset fix below. On the final layout: ``make layout``, ``make clock_report``,
``make power_ratio``, ``make verify`` and the full sign-off run (``signoff run
signoff/slot_sync.toml -j 10 --record``) at commit d70d386, whose layout inputs equal those of
efee03d.

Cause
-----

The first pass left 29.9 mW of standard-cell power in a dropout against 71.1 mW at full load
(42.1%, limit 15%). The report by clock and branch (run 05) put 29.75 mW of it in the always-on
registers and clock trees of core_clk, tdc_clk and clk_hi. About 6,850 flops kept a running clock:
the NCO, loop state and register file on the always-on core branch, the write side of the
ingress FIFOs on tdc_clk, and the decoder port on clk_hi. Gates inferred on register enables had
reached 31% and broken the insertion budget (run 03), so the revision stops clocks at the root.

RTL changes
-----------

Each change below is in the RTL since the freeze, with its reason.

* Four root gates join the five existing ones, all at one depth beside the clock pins:
  ``u_gate_loop`` and ``u_gate_registers`` on core_clk, ``u_gate_ingress_write`` on tdc_clk and
  ``u_gate_decoder`` on clk_hi. Each enable is a flop on its clock's always-on part
  (``branch_control``, ``ingress_gate_control``, ``decoder_gate_control``). They stop the loop
  filter, the register file storage and status counters, the FIFO write sides and the decoder
  port, which held their values through multiplexers in a dropout.
* The tdc side keeps tdc_valid capture, the discard counter, tdc_ready and the handshakes on the
  always-on clock, and the TDC time count takes the first event's coarse time at the port, since
  the lanes' data registers stop (review case D1).
* The decoder side drops and counts extrinsic words from its always-on part in a dropout, so
  ready stays high and the FIFO empties (D2).
* The register request toggle is cleared only while both hresetn and core_rst_n are asserted.
  hresetn alone had made the core repeat the last access (review fault L7, case D3).
* While TDC time is invalid in a dropout the NCO runs on its measured core rate and re-bases
  without a new anchor once the time is valid again (D4).
* tdc_ready and dec_extrinsic_ready are cleared as core_rst_n asserts, through a reset
  synchronizer on the port's clock, and the clk_hi halves of EXT_DROPPED and EXT_LENGTH_ERRORS
  and the extrinsic valid and ready capture are cleared by core_rst_n alone (fault L6). The
  testbench's new first-transfer checks had found three transfers taken in the cycles after
  core_rst_n asserted, and EXT_DROPPED falling across dec_rst_n:

::

    191004.9 ns ERROR extrinsic port after core_rst_n: transfer while the reset is asserted
    191007.1 ns ERROR tdc lane after core_rst_n: transfer while the reset is asserted
    454033.6 ns ERROR resets in a dropout: EXT_DROPPED rose by -3128 across dec_rst_n, 301 words were taken

About 1,200 flops keep a clock in a dropout (synthesized netlist): 737 on the always-on core
branch (535 of them in the NCO), 181 on tdc_clk, 111 on clk_hi, 177 on hclk and the switch's own.

Power
-----

Standard-cell power at the typical corner, from the final netlist and its parasitics, in the
windows of the Slot Synchronizer Specification.

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle, mW
     - Full load, mW
     - Ratio
   * - First pass (f52104f)
     - 29.94
     - 71.12
     - 42.1%
   * - Revision, earlier flow (85f2aa7)
     - 8.00
     - 73.83
     - 10.8%
   * - Revision, flow of run 07 (296b278)
     - 6.80
     - 72.06
     - 9.4%
   * - Final (efee03d)
     - 7.94
     - 75.56
     - 10.5%

On the final layout the gated branches draw 0.08 mW in the idle window. The rest is the always-on
part: core_clk 4.36 mW, tdc_clk 1.31 mW, clk_hi 1.17 mW, hclk 0.69 mW and clk_lo 0.10 mW, and
0.22 mW of other cells. Against the first pass, the final layout's longer clock trees cost 1.1 mW
idle and 3.5 mW at full load.

Clock trees
-----------

The final layout misses the insertion budget, which run 07 had met on the revision's RTL before
the port reset fix. The tree builder now pads every branch by about 0.9 ns more. The ring branch's
path from its gate to a read register has 21 levels, 8 of them single-fanout buffers, where run 07
had 13, and even the hclk tree, whose registers did not change, went from 0.82 to 1.21 ns. The
trees are balanced to a latency that none of the registers needs. Three attempts on this RTL
missed the budget:

* the final layout, with the flow of run 07: clk_hi 3.551 ns;
* the tree built without data-path timing (the tree stage alone, from the final placement): 4.2 ns
  at the tree builder's estimate, so the timing-driven choices are not the cause;
* placement repair with 10% of each capacitance limit in hand, which a sign-off electrical check
  on run 07's layout had called for (one SRAM address register at 301.9 fF against 300): core_clk
  2.961 ns, but clk_hi 3.187 ns and clk_lo 3.206 ns, at the switch's own select flops, which the
  tree delays past the core's registers. That trial is not merged, since the final layout passes
  the electrical check without it.

A fourth run at six threads gave the same tree as at eight.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner, high_rate
     - Run 07 (296b278)
     - Final (efee03d)
     - Limit
   * - core_clk insertion, skew
     - 2.712, 0.425 ns
     - 3.478, 0.438 ns
     - 3.0, 0.6 ns
   * - clk_hi insertion, skew
     - 2.852, 0.401 ns
     - 3.551, 0.265 ns
     - 3.0, 0.6 ns
   * - clk_lo insertion
     - 2.737 ns
     - 3.617 ns
     - 3.0 ns
   * - tdc_clk insertion
     - 1.663 ns
     - 1.630 ns
     - 3.0 ns
   * - scan_clk skew, scan_shift
     - under 0.6 ns
     - 0.616 ns
     - 0.6 ns

The miss stood in signoff/pending as own:clock_report until run 09 found its cause, the 0.25 ns
lead of the SRAM clock pins, and met the budget with a lead of 0.1 ns.

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (efee03d)
   * - Cells, synthesized / routed
     - 106,649 / 126,414
   * - Utilization, routed
     - 65.2%
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +0.621 / +1.522 / +0.180 ns
   * - Hold WNS, slow / fast
     - +0.325 / +0.119 ns
   * - Router markers, wiring faults
     - 0, 0

Rate change on the timed netlist
--------------------------------

The timed rate-change run at the slow corner failed on the final netlist: the NCO anchored on a
coarse time of zero. The testbench changed the inputs at the clock pin's edge, 1.6 ns before the
tdc_clk tree reached the port registers, and the new first-event register, far from the west
pins, caught the change in its setup window (1,668 timing-check violations, most of them at the
lanes' data registers). A driver on the chip holds its inputs until the port registers' clock has
arrived, as the port budgets' hold side asks. The timed runs now change the inputs 4.0 ns after
each edge, inside every port budget at both corners, and pass at both corners with no event lost
and no phase under 4.404 ns.
