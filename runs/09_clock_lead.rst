SRAM clock lead and clock insertion
===================================

Runs: the tree stage alone on the final placement of the dropout revision, with four SRAM leads
(``make cts_trial``, which scripts/cts_trial.tcl runs; figures from placement estimates at the slow
corner in high_rate), then ``make layout``, ``make clock_report``, ``make power_ratio``, ``make
verify`` and the full sign-off run on the layout of commit d59b90c.

Cause
-----

The final layout of run 08 missed the insertion budget of 3.0 ns (clk_hi 3.551 ns). A walk up the
tree from every register clock pin showed where the time went. The ring branch's gate took the
clock at 0.54 ns, and every other root gate 1.2 to 1.9 ns later, behind chains of up to 16 buffers
inside the root block; the loop gate, whose branch needs 0.8 ns, took it at 2.43 ns. Inside the
ring branch, read registers beside their SRAMs were reached through four or five buffers stacked
on one spot. Every register of core_clk and clk_hi, and every SRAM, ended between 3.2 and 3.5 ns,
though no branch needed more than about 2.4 ns. The trees were built to hold each SRAM clock pin
0.25 ns ahead of the registers of its branch, and the tree builder met that lead by delaying all
else by about 1.1 ns. With a lead of 0.1 ns it does not.

Trials
------

Each trial builds the trees as the tree stage does, with the same options (``-max_skew 0.3
-no_gate_clones -latency_as_skew``) and only the lead changed. Margin is the earliest capture
register's clock latency less the SRAM's own; a negative margin clocks an SRAM after a register
that captures its read data.

.. list-table::
   :header-rows: 1

   * - SRAM lead
     - core_clk latest, ns
     - clk_hi latest, ns
     - SRAM margin, ns
   * - 0.25 ns (run 08)
     - 3.516
     - 3.509
     - +0.221 to +0.273
   * - none
     - 2.391
     - 2.379
     - -0.046 to +0.188, three SRAMs late
   * - 0.05 ns
     - 2.341
     - 2.314
     - -0.014 to +0.054, two SRAMs late
   * - 0.1 ns
     - 2.431
     - 2.429
     - +0.073 to +0.118

Three trials before these, on the same placement, showed that neither the scan clock's path
through the test muxes nor the wait between trees moves the insertion: with scan_clk held off
while the trees were built the tree builder's estimate was 3.10 to 3.39 ns, and with no tree
waiting for another it was the same as run 08's, 3.06 to 3.35 ns.

The flow takes a lead of 0.1 ns (flow/settings.mk). The specification's stage budget says why.

Result
------

The layout of commit d59b90c routed with no router marker and met timing in every mode.
``make clock_report`` passes at every corner in every mode.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner
     - Run 08 (efee03d)
     - d59b90c
     - Limit
   * - core_clk insertion, skew (high_rate)
     - 3.478, 0.438 ns
     - 2.365, 0.324 ns
     - 3.0, 0.6 ns
   * - core_clk insertion (low_rate)
     - 3.617 ns (clk_lo)
     - 2.331 ns
     - 3.0 ns
   * - clk_hi insertion, skew
     - 3.551, 0.265 ns
     - 2.414, 0.195 ns
     - 3.0, 0.6 ns
   * - clk_lo insertion
     - 3.617 ns
     - 2.377 ns
     - 3.0 ns
   * - tdc_clk insertion, skew
     - 1.630 ns
     - 1.632, 0.119 ns
     - 3.0, 0.6 ns
   * - hclk insertion, skew
     - 1.21 ns
     - 1.149, 0.046 ns
     - 3.0, 0.6 ns
   * - scan_clk skew, scan_shift
     - 0.616 ns
     - 0.426 ns
     - 0.6 ns
   * - SRAM ahead of its capture registers
     - yes
     - by 0.015 to 0.128 ns
     - not after them

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (efee03d)
     - d59b90c
   * - Cells, routed
     - 126,414
     - 124,397
   * - Utilization, routed
     - 65.2%
     - 64.7%
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +0.621 / +1.522 / +0.180 ns
     - +0.614 / +2.172 / +1.173 ns
   * - Hold WNS, slow / fast
     - +0.325 / +0.119 ns
     - +0.335 / +0.120 ns
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - Idle to full-load power (make power_ratio)
     - 10.5% (7.94 of 75.56 mW)
     - 9.2% (6.86 of 74.62 mW)

The shorter trees also take 1.1 mW off the idle window. own:clock_report is off the pending list.

Excerpts: runs/excerpts/layout_final_d59b90c.txt (final report of the layout),
runs/excerpts/clock_high_rate_slow_d59b90c.txt and runs/excerpts/clock_scan_shift_slow_d59b90c.txt
(clock report).
