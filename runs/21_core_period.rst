Core period after a TDC time catch-up
=====================================

A free run soon after a tdc_rst_n whose first event was old lost the symbol count, well inside the
free-run bounds of the Specification. The RTL is mended in one change, and the flow built the
layout anew from it. The testbench and model of the lock now check the TDC time and loop rules of
the Specification, so the bench passes every run, and the sign-off measures coverage and mutants
again.

Cause and mend
--------------

TDC time moves forward one extra cycle a cycle after it is valid, until a fresher event's lead is
taken up. The NCO measured the core period as the TDC time advance over a window that starts when
TDC time becomes valid, so every cycle moved counted as elapsed core time. At the 256-cycle early
check a move added 16 quarter ticks a cycle, and a move of 4 cycles or more replaced the period in
use. In the full 4,096-cycle window it added one a cycle. With a first event 19 to 20 cycles old
the period in use went from 3,690 to 3,984 quarter ticks, and a free run in a later dropout gained
about 80 periods in 10 us and anchored anew.

The ingress now keeps a 16-bit count of tdc_clk cycles that runs through tdc_rst_n and crosses to
the core in Gray code beside TDC time. The early estimate and the full window both count it, at
both rates. It adds 80 flops (16 for the count, 16 Gray, 32 synchronizer, 16 in the core) and
brings the synthesized cells from 110,730 to 110,975.

Test
----

``make tdc_restart`` has four new runs. Traffic on all lanes until the core clock has been
measured, then a tdc_rst_n with lane 0's event held through it (or a first event 8 cycles late)
and idle lanes past the settling cycles, so that TDC time catches up while valid. A tdc_rst_n in a
dropout follows 5.3 us later (13.9 us at clk_lo), with the lanes idle for 30 us (120 us at clk_lo).
NCO_TIME and NCO_SYMBOL must keep the grid through the free run and after it, the base must not
move more than 3 periods against the front end within it, and the events after it must land in
their slots. The third bad case of ``make tdc_restart_bad`` (tests/cases/tdc_restart_catch_up.sed)
puts the measurement on TDC time back.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the mend
     - Mended RTL
   * - catch_up, 20 cycles old, 30 us
     - NCO_SYMBOL 192 where the grid gives 3,728, base 229 periods off, 3,574 of 3,818 events
       without their code
     - symbol 3,728 on the grid, base moved 0.0 periods, 7,677 events judged, none missing
   * - catch_up_late, 8 cycles late, 30 us
     - NCO_SYMBOL 192 where the grid gives 3,712, base 95 periods off
     - symbol 3,712 on the grid, 0.0 periods, none missing
   * - catch_up_low, clk_lo, 120 us
     - NCO_SYMBOL 46 where the grid gives 3,396, base 109 periods off
     - symbol 3,396 on the grid, 0.0 periods, 31,700 judged, none missing
   * - catch_up_late_low, clk_lo, 120 us
     - base 36 periods off (not yet far enough to anchor anew)
     - symbol 3,392 on the grid, 0.0 periods, none missing

Seeds 2 to 5 fail on the RTL before the mend as well, and pass on the mend. The new checks read
registers and ports only, but the bench's older count check reads TDC time inside the design. The
position check against the front end is as wide as a register access (about 20 periods at high
rate), so the 3-period drift check carries the runs, and it does not cover the first 2 us of the
free run. The clocks have no ppm offset between clk_hi and tdc_clk.

Testbench lock
--------------

The lock's testbench and model check the freshest first event after tdc_rst_n (resets_domains)
and the period step in 2^-32 ticks (loop). With them the bench passes every run on the mended RTL,
and the pending rows of the bench, gate simulation, coverage and mutants that rested on the two
runs are gone. The sign-off's own coverage and mutant checks, on the RTL of 78d5c29:

.. list-table::
   :header-rows: 1

   * - Check
     - 111 MHz
     - 125 MHz
   * - Coverage, lines / branches
     - 98.5% / 97.8%
     - 98.7% / 97.7%
   * - Mutants, all / control
     - 23 of 30 (76.7%, bar 85%) / 95%
     - 23 of 30 (76.7%) / 95%

The survivors of the whole draw are the seven of runs/20, and control survivor 95 is now caught.
The mutant items stay listed. ``make function_stand_in``, which measured both checks without the
two runs, is removed.

Layout
------

The flow built the layout from the mended RTL (``make layout views``, 771 s on 8 threads), with no
change to the floorplan, constraints or flow settings. The layout before the mend was built again
on the same machine for the comparison, and came out as in runs/20.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 1a8b785 (before the mend)
     - Mended RTL (78d5c29)
   * - Synthesized cells, registers
     - 110,730, 19,405
     - 110,975, 19,485
   * - Placed cells, utilization placed / routed
     - 129,839, 64.9% / 66.0%
     - 130,553, 65.1% / 66.3%
   * - Flow's final slack at 8.0 ns, slow corner, setup / hold
     - +0.934 / +0.340 ns
     - +0.828 / +0.340 ns
   * - Hold at the fast corner
     - +0.121 ns
     - +0.118 ns
   * - Buffers, delay cells
     - 15,623, 382
     - 16,294, 600
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0

The routed layout fills 66.3% of the core, 0.3 point past the floorplan's band of 62 +/- 4. Of the
19,100 um2 more cell area, the flops bring 5,400 um2 (the 80 new ones and their sizing), buffers
9,000 um2 and the hold delay cells 3,400 um2. The RTL change alone adds 7,400 um2 at synthesis. The
outline is frozen, so the final check's utilization item is listed in signoff/pending and stays
open. The placed design meets the band.

``make clock_report`` passes at every mode and corner: core_clk insertion 2.310 ns and skew
0.381 ns, clk_hi 2.440 ns and 0.408 ns at the slow corner, and every SRAM's clock pin leads its
capture registers by 0.155 to 0.236 ns slow and 0.063 to 0.099 ns fast.

On the same build ``make -j 2 own_checks`` passed at 7228853 (1,019 s), with the power ratio at
10.9% (8.31 of 76.19 mW) and 10.8% (9.02 of 83.65 mW). The timed rate change runs report setup
checks at synchronizer first stages alone: 287 at the slow corner and 117 at the fast one at 111 MHz
(166 and 56 before), 58 at the slow corner at 125 MHz (none before). The new cycle count's
synchronizer takes 59 and 23 of them at 111 MHz, and the rest fall on the TDC time and FIFO pointer
synchronizers, at 125 MHz all 58 on lane 0's read pointer synchronizer. The views of both grades
were built anew and committed (``make update_views``); the views check passes within 6.1 ps of the
layout's own timing.

Split net in the sign-off's extraction
--------------------------------------

The first whole sign-off at 111 MHz, at 7228853, failed its parasitics check at every
corner on one net:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1105 s
           fail slow_1p08V_125C: 1 of 131586 loaded nets have no or partial parasitics (unrouted or open?): spare_36_low_2

spare_36_low_2 ties nine inputs of spare cluster 36 low. In the sign-off's SPEF, which OpenROAD
extracts after reading the final DEF, its resistors form two parts, the tie cell with the inverters
and buffers, and the multiplexer with the flop's reset. They should meet at (132.48, 1177.26) um,
where two Metal2 segments, a third one and a Via1 share a point. The flow's extraction of the
final database joins all nine pins (13 resistors, one part), the same run's LVS passed 11 of 11,
and the router reports no open. So the layout is whole and the split comes from reading the DEF.
The item is listed as a tool row at both grades, ``make check_net_parasitics`` checks the net in
the flow's extraction, and its bad case (the net without its first resistor) fails. The run was
stopped in its DRC, at 1,700 s, and started again with the row.

Sign-off
--------

The whole sign-off of each grade ran on this layout with ``--record``: at 111 MHz at bd1ed31
(runs/excerpts/signoff_full_111_bd1ed31.txt, 6,207 s, beside the CI run for its first 1,850 s)
and at 125 MHz at 9989e86 (runs/excerpts/signoff_full_125_9989e86.txt, 5,692 s, alone), with no
change to the design, constraints or layout between them. Each renewed its grade's rows of
runs/signoff.csv. Setup stays met in every mode but is 0.10 to 0.26 ns smaller than on the layout of
runs/20, and at 125 MHz the low_rate mode now shows the high_rate figure (0.77 ns less). The worst
paths of this layout were not read.

.. list-table::
   :header-rows: 1

   * - Check
     - 111 MHz (bd1ed31)
     - 125 MHz (9989e86)
   * - Verdict
     - SIGNOFF OPEN, 28 passed, open: mutants, parasitics (listed)
     - SIGNOFF OPEN, 28 passed, the same two open and listed
   * - Setup, slow corner, high_rate / low_rate / scan_shift
     - +1.310 / +1.310 / +1.277 ns (+1.548 / +1.548 / +1.380 before)
     - +0.778 / +0.778 / +0.803 ns (+1.038 / +1.548 / +0.906 before)
   * - Hold, slow / fast
     - +0.353 / +0.109 ns
     - +0.353 / +0.109 ns
   * - Testbench runs, gate simulation
     - 19 of 19 items; 24 of 24 from every start
     - 19 of 19 items; 24 of 24 from every start
   * - Coverage, lines / branches
     - 98.5% / 97.8%
     - 98.7% / 97.7%
   * - Mutants, all / control
     - 23 of 30 (76.7%) / 95%
     - 23 of 30 (76.7%) / 95%
   * - Phase correction, symbol rate
     - 143.7 ns, 99.995 Msymbol/s
     - 122.5 ns, 111.11 Msymbol/s
   * - Equivalence, RTL check
     - 6 of 6; 7 of 7, 216 of 61,644 compare points on random cycles
     - 6 of 6; 7 of 7, the same 216 compare points
   * - DRC with the kit's extra rules, LVS, antenna
     - 0 markers of 862 rules, clean, clean
     - 0 markers of 862 rules, clean, clean
   * - IR drop, power on the workload
     - 0.151%, 128.9 mW (0.080%, 124.9 mW before)
     - 0.171%, 145.1 mW (0.090%, 140.8 mW before)

Not run or unchecked
--------------------

* ``make signoff`` as one command from a clean checkout, and ``make release``. The layout, views
  and own checks were built in the working tree.
* CI passed from a clean checkout of bd1ed31 in 1,850 s, beside the 111 MHz whole sign-off
  (runs/excerpts/ci_bd1ed31.txt), and of 68f7738 in 1,031 s, alone (runs/excerpts/ci_68f7738.txt).
  Later commits change records and documents only.
* The catch_up runs use ideal clocks with no ppm offset between clk_hi and tdc_clk, and their
  fine check does not cover the first 2 us of a free run.
