Release 1.1, second record
==========================

After the rate-switch fix (runs/14), ``make signoff SIGNOFF_RECORD=--record`` ran from a clean
checkout of 559a303, with the locked limits beside it and an empty HOME. It built the layout
(closed at 8.0 ns), the views of both grades, the floorplan, final, route and clock checks and
every own check with its bad cases, in 2,987 s with the first sign-off runs included.

Those first sign-off runs did not finish. A second sign-off run of the 111 MHz configuration,
started by hand in the working tree with ``--release``, ran beside them, and the system's
out-of-memory killer stopped the checkout's 111 MHz run and then its 125 MHz run. The hand-started
run was stopped too, after its checks up to the mutants had passed and before its verdict, so it
gives no result. The two sign-off runs of the checkout were then run again in the same checkout,
with the commands that ``make signoff`` gives, one after the other:
``signoff run signoff/slot_sync.toml -j 10 --record --out build/signoff/full`` and the same for
signoff/slot_sync_125.toml with ``--out build/signoff/full_125``. They renewed both configurations'
rows in runs/signoff.csv. The first full run (an earlier checkout of f6d6382) had stopped in the own
checks, at a bad case whose edit no longer matched the revised decoder gate control; 559a303
mends it.

Own checks
----------

The layout's final report equals that of the working tree of 0457496 (127,774 cells, setup +1.027
ns at the flow's slow corner, hold +0.121 ns fast). ``make sdc_bounds`` found the 9.009 ns
constraints equal to the released ones and 39 bounds on the 8.0 ns period. ``make verify`` and
every bad case passed, among them the rate change at 111 MHz on the RTL and the final netlist, also
timed (RING_LATE 0 in each), and ``make throughput`` with its four bad cases: RING_LATE 0 and 12 of
12 kept symbols in each of the twelve rate-switch runs. The clock report passed at every corner and
mode: core_clk 2.285 ns latest and 0.389 ns of skew at the slow corner in high_rate, clk_hi 2.361
and 0.200 ns, scan_clk skew 0.404 ns. The power ratio is 9.7% at 111 MHz (7.04 of 72.21 mW) and
9.6% at 125 MHz (7.66 of 79.37 mW).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 125 MHz
   * - Verdict
     - SIGNOFF PASS: 30 checks passed; the DRC ended last, at 3,889 s of 3,903
     - SIGNOFF OPEN: 25 checks passed; open as listed: bench, coverage, mutants, gatesim, goals;
       the DRC ended at 3,933 s
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +1.494 / +1.494 / +1.379 ns
     - +1.016 / +1.016 / +0.905 ns
   * - Hold WNS, slow / fast
     - +0.351 / +0.114 ns
     - +0.351 / +0.114 ns
   * - Static IR drop, worse rail
     - 0.098% (1.17 mV)
     - 0.110% (1.31 mV)
   * - Power, workload run, typical corner
     - 124.6 mW
     - 131.4 mW
   * - Clock latency and skew (sign-off clocks)
     - 2.216 ns, 0.241 ns
     - 2.216 ns, 0.241 ns
   * - Mutants, coverage
     - 26 of 30 (86.7% by the locked testbench alone), 100% in control; 98.9% of lines, 98.1%
       of branches
     - cannot run: the locked testbench's phase_sweep fails at 8.0 ns (listed)

At 125 MHz the items listed in signoff/pending are the symbol rate goal, which the sign-off reads
from the locked testbench alone (a tool row), the locked testbench's phase_sweep run at 8.0 ns on
the RTL and on both netlists, and the mutant and coverage checks that it stops. Excerpts:
runs/excerpts/signoff_full_559a303.txt and runs/excerpts/signoff_full_125_559a303.txt. The rows of
both configurations in runs/signoff.csv come from these two runs.

Not run
-------

A release run of the sign-off (``signoff run --release``) was not completed: the one started at
111 MHz in the working tree was stopped before its verdict (above), and at 125 MHz items are
pending, which such a run does not allow. The DRC deck's density rules were not checked, and the
SRAMs are black boxes to DRC and LVS.
