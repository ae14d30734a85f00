Release runs
============

Runs: ``make signoff SIGNOFF_RECORD=--record`` from clean checkouts of commits 6775b46, a7e1be2 and
eceb923, each with the locked limits beside it, and the test command (``.ci/run`` with an empty
HOME) from clean checkouts of 6775b46 and eceb923.

First run, 6775b46
------------------

The layout, the views, the floorplan, route and clock checks and ``make verify`` passed. The run
stopped after 20 minutes in the power ratio's bad cases: the case that drops a branch's cells
from the full-load report read the idle report, which a clean build had not yet made, and failed
on the missing file instead of on the lost cells. Its own guard caught that::

    POWER RATIO FAIL: [Errno 2] No such file or directory: 'build/power/idle/annotation.txt'
    the missing cells were not found

The bad cases now build the idle report themselves (a7e1be2).

Second run, a7e1be2
-------------------

The own checks passed, and the sign-off passed lock, rebuilt, design, size, structure, antenna,
placement, grid, bench, equiv, crossings, macros, coverage, parasitics, corners, slack, power,
routing, gatesim, constrained, clocks, exceptions, sdc, lvs, ir and rtl. Mutants stayed open
(listed, see below). Electrical failed on one pin at the slow corner::

    FAIL  electrical   25 of 28 items passed, 560 s
            fail capacitance/high_rate/slow_1p08V_125C: 1 pins over; worst rebuffer4317/X 318.2 fF (at most 300)

Run 09 gives the cause and the fix, a capacitance margin in the repairs at routing, which also
called for a longer SRAM lead. The run was stopped before drc, levels, goals, faults and record,
since the layout had changed.

Third run, eceb923
------------------

``make signoff SIGNOFF_RECORD=--record`` rebuilt every result from the clean checkout: the layout
of 3df9f57 (the same final report as the working tree's), the views, the floorplan, final, route
and clock checks, ``make verify`` with its bad cases, the route, TopMetal2, power ratio and views
checks with theirs, then the whole sign-off. It ended SIGNOFF OPEN in 5,707 s (95 minutes, about 74
of them in the sign-off, whose DRC with the kit's extra rules ended last, at 4,408 s): 29 checks passed, mutants
stayed open as listed, and frozen, levels, faults and record had nothing to judge. The run
renewed runs/signoff.csv. Excerpt: runs/excerpts/signoff_full_eceb923.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, slow (high_rate / low_rate / scan_shift)
     - +0.737 / +1.845 / +1.058 ns
   * - Hold WNS, slow / typical / fast
     - +0.329 / +0.200 / +0.100 ns
   * - Clock latency and skew (sign-off clocks)
     - 2.509 ns, 0.381 ns
   * - Static IR drop, VDD / VSS
     - 0.092% (1.1 mV) / 0.085% (1.02 mV), limit 3%
   * - Power, whole workload run, typical corner
     - 126.8 mW, 34.1 mW of it in the SRAMs
   * - DRC, LVS, antenna
     - 0 markers of 862 rules, 0 opens and shorts, 0 nets
   * - Coverage
     - 99.0% of lines, 98.3% of branches
   * - Mutants
     - 25 of 30 (bar 26), 20 of 20 in control (bar 14)
   * - Cells, synthesized / placed; die
     - 106,639 / 127,047 (sign-off's counts); 6.533 mm2

Test command
------------

``.ci/run`` from a clean checkout with an empty HOME passed on 6775b46 in 1,369 s and on eceb923
in 1,249 s, each beside a release run on the same machine. The sign-off's function checks ended
SIGNOFF PARTIAL with mutants open (listed); the layout, the floorplan and scan checks, the early
sign-off, the router's counts, the equivalence of the final netlist and the sign-off's macro, grid,
routing and slack checks passed.

Mutants
-------

The sign-off's mutant check catches 25 of the 30 mutants drawn over all modules, where the bar is
26, and 20 of 20 in control logic (bar 14). The same five survive in every run since the dropout
revision:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the testbench cannot catch it
     - Own check
   * - 21: scan_mode stuck at 1 on the scan output gate of chain 10
     - The gate's other input is tied low in the RTL and joins its chain only in the layout, so
       scan_out stays low either way.
     - none possible on the RTL
   * - 22: the histogram gate's test enable inverted
     - The gate stays open in a dropout, when its branch holds no work. No run of the testbench
       sees an output change.
     - ``make dropout_gates_bad``, case inverted_histogram_test_enable
   * - 23: one lane's write-quiet flag stuck low in the ingress write gate's enable
     - The ingress write gate never shuts. The FIFO write sides take nothing in a dropout, and no
       run of the testbench sees an output change.
     - ``make dropout_gates_bad``, case write_quiet_stuck
   * - 26: the decoder gate's enable stuck high
     - The decoder gate never shuts, with the same outcome.
     - ``make dropout_gates_bad``, case decoder_gate_stuck
   * - 30: a mapper's symbol product never reset
     - It is loaded from a reset register at every edge, reaches only mapped_symbol, and every
       consumer ignores that until mapped_valid, whose path is reset.
     - none possible on the RTL

The sign-off replaces a mutant that a proof shows to change no output, and names a power-saving
enable as such a case. Here every proof is cut off after 20 s of processor time (``prlimit
--cpu=20`` in its command lines), also with patience raised from 10 to 60 in a trial, and the
testbench may not look inside the design. The item stands in signoff/pending as a tool row, with
the gate probe's bad cases in its place.
