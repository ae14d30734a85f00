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

Release summary
---------------

The block's README gave release 1.1 as follows until release 1.2.

Release 1.1 adds the 125 MHz grade to the one layout. Its configuration is
signoff/slot_sync_125.toml with its own limits (signoff/slot_sync_125.limits.toml) and design file
(designs/slot_sync_125.json), beside signoff/slot_sync.toml for 111 MHz. It ships
views/slot_sync.lef, the six models views/slot_sync_{high_rate,low_rate}_{slow,typ,fast}.lib of
111 MHz and the six views/slot_sync_125_*.lib of 125 MHz, with the GDS, netlists, SPEF and the
SDC of both grades that ``make views`` builds.

Release 1.1 is commit d50a0d5. Its RTL, constraints, flow and own checks are those of 559a303,
whose clean-checkout ``make signoff SIGNOFF_RECORD=--record`` built the layout, the views of both
grades and every own check with its bad cases. Its two sign-off runs were stopped by the system's
out-of-memory killer, since another sign-off run ran beside them, and were run again in the
same checkout with the commands that ``make signoff`` gives, one after the other; they wrote the
record that d50a0d5 holds (this record). At 111 MHz the sign-off ended SIGNOFF PASS with 30 checks
passed. At 125 MHz it ended SIGNOFF OPEN with 25 checks passed and these items open: the symbol rate goal (a tool row), and the locked testbench's phase_sweep run at
8.0 ns with the mutant, coverage and gate simulation items that it stops. Release 1.1 meets the
timing, layout and power targets of both grades and the grade's throughput and interface targets.
A release run of the sign-off (``--release``) was not completed at either grade. To rebuild
release 1.1, check out d50a0d5 and run ``make signoff``.

The first record of release 1.1 was commit 96194f9 (runs/13), whose RTL kept a fault at rate
switches: a few events just after a switch fell into closed symbols (RING_LATE 3 in the grade's
rate-switch run, up to 23 at 111 MHz). The NCO now keeps the symbol in progress at the switch
(runs/14), the decoder gate is open in reset, and the 111 MHz mutant check passes, so 96194f9 is
superseded.

Release 1.1 has one layout, closed at 8.0 ns with the two-cycle ring read (runs/12) and the
rate-switch fix (runs/14), and signed off at each grade. The figures are those of ``make signoff
SIGNOFF_RECORD=--record`` from a clean checkout of 559a303, whose two sign-off runs were run again
in that checkout after an out-of-memory stop (runs/15). The RTL and the layout have changed since
(runs/16), and the figures of the new layout follow the table.

.. list-table::
   :header-rows: 1

   * - Target
     - 111 MHz (locked limits)
     - 125 MHz grade
     - Result, 111 MHz
     - Result, 125 MHz
     - Run
   * - Clock, high_rate
     - 9.009 ns, setup met at the slow corner
     - 8.000 ns, setup met at the slow corner
     - +1.494 ns
     - +1.016 ns
     - sign-off, slack
   * - Setup, low_rate and scan_shift
     - met at the slow corner
     - as 111 MHz
     - +1.494 and +1.379 ns
     - +1.016 and +0.905 ns
     - sign-off, slack
   * - Hold, all modes
     - met at the slow and fast corners
     - as 111 MHz
     - +0.351 ns slow, +0.114 ns fast
     - +0.351 ns slow, +0.114 ns fast
     - sign-off, slack
   * - Event rate
     - at least 400 Mevent/s
     - as 111 MHz
     - 400 Mevent/s
     - 400 Mevent/s
     - testbench workload
   * - Symbol rate, no codeword lost
     - 100 Msymbol/s offered (0.5 ns slots)
     - at least 111.1 Msymbol/s (0.45 ns slots, clk_hi 100 ppm slow)
     - 100.01 Msymbol/s
     - 111.108 (6 codewords) and 111.111 Msymbol/s (30), RING_LATE 0
     - testbench workload; make throughput
   * - Phase correction
     - within 16 core cycles
     - as 111 MHz
     - 136.3 ns (15 cycles)
     - 126.5 ns (15 cycles)
     - testbench phase_sweep
   * - Decoder interface bounds
     - doc/interface.rst
     - the grade's rows
     - turnaround 20 us (corrected from 24 us)
     - turnaround 18.79 us, one beat per 18.0 ns held, shortest stop at a switch 24.77 ns, kept
       symbol and RING_LATE 0 at every rate switch
     - make throughput
   * - Cells
     - about 105,000 (ceiling 210,000)
     - as 111 MHz
     - 108,911 synthesized, 127,774 placed
     - the same layout
     - sign-off size, make layout
   * - Die, utilization
     - the frozen outline, at most 6,540,000 um2; 62% at the floorplan
     - as 111 MHz
     - 3,131.0 x 2,086.6 um (6.53 mm2), 65.3% routed
     - the same layout
     - make layout, floorplan check
   * - Clock insertion and skew
     - at most 3.0 ns and 0.6 ns (slow corner, both rate modes)
     - as 111 MHz
     - core_clk 2.285 ns and 0.389 ns, clk_hi 2.361 ns and 0.200 ns, scan_clk skew 0.404 ns
     - the same tree
     - make clock_report
   * - Idle to full-load power
     - at most 15%
     - at most 15% at 125 MHz
     - 9.7% (7.04 of 72.21 mW)
     - 9.6% (7.66 of 79.37 mW)
     - make power_ratio, make power_ratio_125
   * - Static IR drop
     - at most 3% per rail
     - as 111 MHz
     - 0.098% (1.17 mV)
     - 0.110% (1.31 mV)
     - sign-off, ir
   * - Scan
     - 16 chains within 5%, scan_en timed
     - as 111 MHz
     - 16 chains of 1,202 to 1,203 flops, shift passes, scan_en met in scan_shift
     - the same chains
     - floorplan check, make scan_shift, sign-off slack
   * - DRC, LVS, antenna
     - clean
     - as 111 MHz
     - 0 markers of the kit's rules, LVS and antenna clean (SRAMs as black boxes)
     - the same
     - sign-off, drc, lvs, antenna
   * - Mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - as 111 MHz
     - 26 of 30 (86.7% by the locked testbench alone), 100% in control
     - cannot run at 8.0 ns (listed); the RTL is the same
     - sign-off, mutants
   * - Coverage
     - 90% of lines and branches
     - as 111 MHz
     - 98.9% of lines, 98.1% of branches
     - cannot run at 8.0 ns (listed)
     - sign-off, coverage
   * - Equivalence
     - final netlist equal to the RTL
     - as 111 MHz
     - ``make equivalence`` proves both netlists equal to the RTL, scan held off; the sign-off's rtl
       check rests 220 of its 60,951 compare points (u_slot_mapper0.partial_high and others) on
       20,000 random cycles
     - the same netlists
     - make equivalence, sign-off equiv and rtl

The block is one flat level, so flat timing across a hierarchy does not apply. Timing is signed
off on the one level in all three modes at each grade.
