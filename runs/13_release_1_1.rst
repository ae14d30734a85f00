Release 1.1
===========

Release 1.1 adds the 125 MHz grade on the one layout. ``make signoff SIGNOFF_RECORD=--record`` ran
from a clean checkout of e757e73, with the locked limits beside it and an empty HOME, in 10,962 s (183 minutes).
It built the layout (closed at 8.0 ns with the two-cycle ring read, runs/12), the views of both
grades, the floorplan, final, route and clock checks and every own check with its bad cases, and
then the whole sign-off of each grade, signoff/slot_sync.toml at 111 MHz and
signoff/slot_sync_125.toml at 125 MHz. It renewed the rows of both in runs/signoff.csv.

Before the 125 MHz sign-off started, the checkout was moved to 7f4f0cf, which adds the grade's
gate simulation of the locked phase_sweep run to signoff/pending, the stand-in ``make
phase_sweep_125`` and documents. No input of the layout, the views or the own checks that had run
changed. ``make phase_sweep_125`` and its bad case passed on the working tree of a12ebf6.

Own checks
----------

The layout's final report equals that of the working tree (runs/excerpts/layout_final_28a06fb.txt).
``make sdc_bounds`` found the 9.009 ns constraints equal to the released ones and 39 bounds on the
8.0 ns period. ``make verify`` and every bad case passed, among them the two-cycle read with its
assertion, the scan outputs, the mapper proof and the rate change at 111 MHz on the RTL and the
final netlist, also timed. The clock report passed at every corner and mode: core_clk 2.097 ns of
insertion and 0.351 ns of skew, clk_hi 2.230 and 0.299 ns, scan_clk skew 0.437 ns. The power
ratio is 9.4% at 111 MHz and 9.3% at 125 MHz. ``make throughput`` is a listed miss: its rate_switch
run ends with RING_LATE 3 (signoff/pending), while its throughput, decoder and stream checks pass.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 125 MHz
   * - Verdict
     - SIGNOFF OPEN: 29 checks passed, mutants open as the tool row; the DRC ended last, at 5,075 s
     - SIGNOFF OPEN: 25 checks passed; open as listed: bench, coverage, mutants, gatesim, goals; the DRC ended at 4,292 s
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +1.805 / +1.805 / +1.488 ns
     - +1.326 / +1.326 / +1.013 ns
   * - Hold WNS, slow / fast
     - +0.346 / +0.109 ns
     - +0.346 / +0.109 ns
   * - Static IR drop, worse rail
     - 0.111% (1.33 mV)
     - 0.112% (1.34 mV)
   * - Power, workload run, typical corner
     - 123.4 mW
     - 130.1 mW
   * - Clock latency and skew (sign-off clocks)
     - 2.113 ns, 0.261 ns
     - 2.113 ns, 0.261 ns

At 125 MHz the items listed in signoff/pending are the symbol rate goal, which the sign-off reads
from the locked testbench alone (a tool row), the locked testbench's phase_sweep run on the RTL and
on both netlists, and the mutant and coverage checks that it stops. Excerpts:
runs/excerpts/signoff_full_e757e73.txt and runs/excerpts/signoff_full_125_e757e73.txt.

Not run
-------

A release run of the sign-off (``signoff run --release``) allows nothing pending, so it was not run
for either grade. The DRC deck's density rules were not checked, and the SRAMs are black boxes to
DRC and LVS.
