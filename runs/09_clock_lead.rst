SRAM clock lead and clock insertion
===================================

Runs: the tree stage alone on the final placement of the dropout revision, with six SRAM leads
(``make cts_trial``, which scripts/cts_trial.tcl runs; figures from placement estimates at the slow
corner in high_rate), then ``make layout``, ``make clock_report``, ``make power_ratio`` and ``make
verify`` on the layouts of commits d59b90c (lead 0.1 ns) and 3df9f57 (lead 0.2 ns, with a
capacitance margin at routing), and the sign-off's electrical check on both.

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
   * - 0.15 ns
     - 3.100
     - 3.102
     - +0.132 to +0.160
   * - 0.2 ns
     - 2.652
     - 2.645
     - +0.173 to +0.242

Three trials before these, on the same placement, showed that neither the scan clock's path
through the test muxes nor the wait between trees moves the insertion: with scan_clk held off
while the trees were built the tree builder's estimate was 3.10 to 3.39 ns, and with no tree
waiting for another it was the same as run 08's, 3.06 to 3.35 ns.

The tree builder answers the lead unevenly: 0.15 ns costs 0.7 ns of insertion where 0.2 ns costs
0.2 ns. The flow first took a lead of 0.1 ns, then 0.2 ns (below).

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

Capacitance at the slow corner and the lead of 0.2 ns
------------------------------------------------------

The sign-off's electrical check on the d59b90c layout (run from a clean checkout with ``make
signoff``) failed on one pin in each mode: rebuffer4317/X, a single-drive buffer that repair had
put on an SRAM's read data with 870 um of wire to its loads, drove 318.2 fF against the limit of
300 fF at the slow corner. The sign-off scales the extracted capacitance by 1.12 there, and the
flow's repairs judged the nominal 284 fF. Both repairs at routing now keep 12% of each
capacitance limit in hand (``ROUTE_CAP_MARGIN``). The first layout with that margin, still with
the lead of 0.1 ns, passed the electrical check, but ``make clock_report`` failed on it: the ring
SRAM g_ram[3] arrived 0.005 ns after its capture register, where it had led by 0.015 ns before
the routes changed. A lead of 0.2 ns (trial above) keeps every SRAM 0.137 ns or more ahead on the
routed layout of commit 3df9f57, whose global-route repair buffered 310 nets for the margin.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - d59b90c (lead 0.1 ns)
     - 3df9f57 (lead 0.2 ns, margin)
     - Limit
   * - core_clk insertion, skew (high_rate)
     - 2.365, 0.324 ns
     - 2.593, 0.390 ns
     - 3.0, 0.6 ns
   * - core_clk insertion (low_rate)
     - 2.331 ns
     - 2.541 ns
     - 3.0 ns
   * - clk_hi insertion, skew
     - 2.414, 0.195 ns
     - 2.672, 0.243 ns
     - 3.0, 0.6 ns
   * - clk_lo insertion
     - 2.377 ns
     - 2.510 ns
     - 3.0 ns
   * - tdc_clk, hclk insertion
     - 1.632, 1.149 ns
     - 1.617, 1.136 ns
     - 3.0 ns
   * - scan_clk skew, scan_shift
     - 0.426 ns
     - 0.406 ns
     - 0.6 ns
   * - SRAM ahead of its capture registers
     - by 0.015 to 0.128 ns
     - by 0.137 to 0.214 ns
     - not after them
   * - Capacitance at the slow corner (sign-off electrical)
     - 318.2 fF on one pin, fails
     - passes
     - 300 fF
   * - Cells, routed; utilization
     - 124,397; 64.7%
     - 127,047; 65.1%
     -
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +0.614 / +2.172 / +1.173 ns
     - +0.738 / +2.013 / +1.087 ns
     - met
   * - Hold WNS, slow / fast
     - +0.335 / +0.120 ns
     - +0.314 / +0.118 ns
     - met
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
     - 0
   * - Idle to full-load power (make power_ratio)
     - 9.2% (6.86 of 74.62 mW)
     - 9.6% (6.92 of 72.12 mW)
     - 15%

Excerpts: runs/excerpts/layout_final_3df9f57.txt and runs/excerpts/clock_high_rate_slow_3df9f57.txt.

