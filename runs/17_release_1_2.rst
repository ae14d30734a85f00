Release 1.2
===========

Release 1.1 left the grade's symbol rate goal open on the locked testbench, a clock report miss at
ring SRAM 2, the core period's untested free-run cases, an unknown register in a gate simulation,
the rate change run at 111 MHz only, the mapper's read step unproved and the ring's one-role
assertion firing from random starts. This record covers the lock's new testbench, the fixes those
items led to, the spare cells, the layout of the result at 8.0 ns and the release runs.

Locked testbench
----------------

The lock now holds the testbench revision that release 1.1 prepared. The 125 MHz design file names
the workload at 0.45 ns slots with clk_hi 100 ppm slow (``+test=workload +seed=1 +symbol_ps=9000
+drift_ppm=100``) in place of the workload at 0.5 ns slots, and the symbol rate goal's pending row
was removed.

.. list-table::
   :header-rows: 1

   * - Check (signoff run --only lock,design,bench, on 4c35203)
     - 111 MHz
     - 125 MHz
   * - lock
     - LOCK PASS
     - LOCK PASS
   * - bench
     - 19 of 19
     - 19 of 19
   * - Figures
     - 400 Mevent/s, 100.01 Msymbol/s, 136.3 ns
     - 400 Mevent/s, 111.11 Msymbol/s, 126.5 ns

A copy of the bench that prints the model's unsure symbols for each codeword it compares
(``make bench_grade_unsure``, tests/cases/bench_unsure_count.sed) gave, in the grade's workload,
133 of 3,780 in codeword 1, around the loop's anchor, and none in codewords 2 to 8.
``make bench_revision`` and its patch were retired, since the lock holds the revision. Its two
bad cases now run against the locked files in ``make bench_grade_bad``: the design that streams
through a dropout fails on the symbol port and on codewords 1 and 2, and the mapper without the
reciprocal's six low bits fails the grade's workload and passes the workload at 0.5 ns slots.
``make bench_grade`` keeps the 0.5 ns workload at 8.0 ns (400 Mevent/s, 100.0 Msymbol/s).

Core period
-----------

``make core_ticks_cases`` runs the remaining free-run cases at 8.0 ns with traffic on every lane.
On the RTL of 6b65a48 two of them lost or misplaced events:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - 6b65a48
     - 47f6c5b
   * - Free run within 2.05 us of TDC time first valid after a core reset
     - restart_held (20 us)
     - 3690 quarter ticks, 279.7 periods ahead, NCO anchored anew, 3,365 of 3,780 missing
     - 3277, 1.86 periods behind, none missing
   * - First switch to an unmeasured clk_hi, then a dropout
     - unmeasured_high_held (20 us)
     - 279.7 periods ahead, anchored anew, 3,361 of 3,780 missing
     - 2.09 periods behind, none missing
   * - First switch to an unmeasured clk_lo, then a dropout
     - unmeasured_low_held
     - 1.12 periods behind, none missing
     - 1.00 period behind, none missing
   * - Measurement window across a clock switch
     - window_end, window_early
     - within a quarter tick; early readings 3280 and 3264 not taken; none missing
     - 1.20 and 2.09 periods behind, none missing
   * - Rate switch inside a free run
     - free_run_switch_2000, free_run_switch_held
     - kept the symbol before the one in progress (447 for 448, 9130 for 9131)
     - kept the symbol in progress at the estimate at all four switches

47f6c5b adds CORE_TICKS_HI and CORE_TICKS_LO, each clock's nominal period in quarter ticks,
written at bring-up (3277 at 8.0 ns), on which the NCO counts until it has measured the clock, and
takes a switch's time from the estimate in a free run (review rows L13 and L14). The bench's bad
cases leave the write out (restart_held then fails as before), open two unlisted words beside the
registers, drop the estimate's carry, make clk_lo's nominal 25% long, fix the rebase at 14 periods
and set the measured flag at the first window start (late_nominal_held, which writes CORE_TICKS_HI
38 core cycles into the first window). The measured bounds are in the specification (Free run
bounds).

Other open items of release 1.1
-------------------------------

- The unknown register at the end of the scan output check's gate simulation is lane 2's
  stage3_data[10], the last flop of chain 4 on the layout of c143906. ``make scan_out_trace``
  watches the four histogram SRAMs at their pins: 13,399 of lane 2's 13,496 reads return
  unknown data, 224 from words never written and the rest from words that such reads filled, and
  no read or write of a word written with a known count meets an unknown bit. No unreset logic
  reaches a valid read. Its bad case opens lane 2's forwarding register input.
- ``make rate_change`` runs at 9.009 ns against 26.0 ns and at 8.0 ns against 24.5 ns, on the RTL,
  the final netlist and with each corner's delays. At 8.0 ns the shortest stop to clk_hi was
  27.709 ns on the RTL, and 25.731 ns at the slow corner and 26.712 ns at the fast one on the
  layout of 8c3ff34 (26.727 ns at the slow corner on c143906). The new bad case runs clk_hi at
  5.0 ns and sees a 22.203 ns stop.
- The symbol ring asserts that it places an event only two cycles after a valid mapper beat and
  in that beat's row (symbol_with_valid). ``make mapper_read_bad`` drops mapped_valid from the
  event entry and the assertion fires on all four lanes. The step is held by this assertion, not
  proved: a proof needs two copies of the ring with internal invariants. place_oldest is covered
  by reading the RTL.
- The ring's one-role assertion is held off until the core reset has asserted once. From 80
  random starts of resets_domains with assertions on, 80 pass at 8.0 ns and 80 at 9.009 ns (2 of
  80 failed before). Its new bad case lets the stream start on a buffer still being written and
  fires on all three pairs. ``make random_starts`` runs the sweep at both grades' clk_hi (80 of
  80 pass at each), and ``make random_starts_bad`` sees one_role fire from 8 of 8 starts of the
  bad case at each.

SRAM clock lead
---------------

The tree stage judged each SRAM's lead from placement estimates, which were 0.26 ns off on the
path to ring SRAM 2's capture register. flow/cts.tcl now global-routes after the tree, measures
every SRAM's lead over the registers that capture its read data at both corners in both rate
modes, and moves an SRAM whose lead is under 5% of its latency one tap up its tree, unless that
would clock it further ahead of its clock's latest register than the skew limit less 0.2 ns. On
the first layout of this round the move without that guard took ring SRAM 1 0.415 ns ahead and
core_clk's skew to 0.618 ns.

Spare cells
-----------

0d0b311 places 67 clusters of 16 spare cells and 4 tie cells after global placement, one in each
260 um tile of the core that is mostly rows: 1,072 spares (134 each of NAND2, NOR2, AND2, INV and
BUF, 67 each of OR2, XOR2 and MUX2, 201 reset flops) and 268 tie-low cells, 0.83% of the other
cells. The floorplan check holds their count, mix, ties and spread, and fails with the spares
removed or bunched in one corner.

Layout at 8.0 ns
----------------

The layout of 8c3ff34 carries the RTL of 47f6c5b, the spare cells and the guarded SRAM lead. Its
slack at each stage, at the slow corner in the worst mode (make layout, make timing):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Hold WNS, ns
     - Notes
   * - Placement, ideal clocks
     - -0.221 (TNS -1.335)
     - -0.600
     - before the tree and repair; 122,838 placed cells and 1,340 spare cells
   * - Clock tree
     - +0.635
     - +0.100 (fast)
     - ring SRAMs 1 and 5 short at the fast corner and kept for skew
   * - Global route
     - +0.640
     - +0.100 (fast)
     - 19 congested gcell edges, no overflow
   * - Final
     - +0.828 / +1.535 / +0.611 (high_rate / low_rate / scan_shift)
     - +0.342 slow, +0.121 fast
     - 0 router markers, 0 wiring faults, 65.9% utilization

make clock_report passes at every corner and mode: core_clk inserts 2.685 ns with 0.482 ns of skew
at the slow corner in high_rate, clk_hi 2.729 ns with 0.292 ns, and scan_clk has 0.482 ns of skew
in scan_shift. Every SRAM leads the registers that capture its read data, by 0.145 to 0.286 ns at
the slow corner and 0.073 to 0.115 ns at the fast one. Synthesis gave 109,070 cells, and the
final layout holds 128,756 cells besides the 1,340 spare and tie cells. The floorplan check passes
22 items, the spare cells' count, mix, ties and spread among them (every cell within 435 um of a
cluster). The idle to full-load power ratio is 10.0% at 111 MHz (7.44 of 74.76 mW) and 9.8% at
125 MHz (8.08 of 82.16 mW). make own_checks passed in the working tree of ce3439e.

Mutants
-------

The RTL of 47f6c5b moved the mutant draw. The locked testbench alone catches 24 of 30 at both
grades (80.0%, bar 85%), with 20 of 20 in control. The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Stand-in
   * - 8
     - the NCO's measured flag set at the first window start, so a later write of CORE_TICKS_HI
       is ignored until the measurement; the locked testbench never writes the register
     - make core_ticks_cases (late_nominal_held) fails it
   * - 13
     - the decoder gate's reset term inverted; caught on c143906 only from the random start state
     - make dropout_gates_bad fails it
   * - 22, 23, 24
     - a scan output gate's scan_mode stuck high, the histogram gate's test enable inverted, one
       lane's write-quiet flag stuck low; power alone
     - make scan_out_quiet, make dropout_gates_bad
   * - 30
     - the mapper's product_symbol unreset, proved equivalent on c143906 within the proof's limit
       but not in these runs
     - make mapper_proof

The sign-off's benches may not reach inside the design, and at a release only the locked
testbench counts, so the own checks cannot close the bar. Both grades list the item in
signoff/pending.

Release runs
------------

In a clean checkout of ce3439e with build/ linked to a fresh folder, ``make -j 2 signoff
SIGNOFF_RECORD=--record SIGNOFF_RELEASE=--release`` built the layout (the same as in the working
tree), the views of both grades, and passed the floorplan, final, route and clock checks and
every own check with its bad cases. Its first sign-off run then stopped at once: the sign-off
refuses to write the record in a release run. The record was written instead by runs of the
checks that give figures (lock, design, bench, size, placement, routing, power, parasitics,
corners, slack, clocks, sdc, constrained, exceptions, goals) with ``--record``, committed as
4d65671, and ``make release`` ran in the same checkout at that commit. A first attempt of the
release runs was stopped by a full disk after its equivalence check and was run again from the
start. The Makefile now has ``make release`` apart from ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - 111 MHz, release
     - 125 MHz, release
   * - Verdict
     - SIGNOFF FAIL, 30 passed, failed: mutants
     - SIGNOFF FAIL, 30 passed, failed: mutants
   * - Setup, slow corner, high_rate / low_rate / scan_shift
     - +1.801 / +1.957 / +1.055 ns
     - +0.822 / +1.453 / +0.581 ns
   * - Hold, slow / fast
     - +0.359 / +0.112 ns
     - +0.359 / +0.112 ns
   * - IR drop, power
     - 0.115%, 127.4 mW
     - 0.129%, 143.6 mW
   * - DRC, LVS, antenna
     - 0 markers of 590 rules, clean, clean
     - the same
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Coverage (lines, branches)
     - 98.4%, 97.3%
     - 98.5%, 97.3%
   * - Mutants (all, control)
     - 80.0% (24 of 30), 100%
     - 80.0% (24 of 30), 100%
   * - Record
     - 19 of 19 within tolerance
     - 19 of 19 within tolerance

A release run does not run the kit's extra DRC rules for a design of over 10,000 cells, and
leaves density out. Excerpts: runs/excerpts/signoff_release_111_4d65671.txt and
signoff_release_125_4d65671.txt.

``make ci`` from a clean checkout of 6726eb3 passed in 1,627 s (runs/excerpts/ci_6726eb3.txt).
A whole sign-off run of the 111 MHz configuration without the release bars, started in the
release checkout beside that CI run, was stopped by the system (exit 137) after its gate
simulation. A run of the drc check alone, which without the release bars also runs the kit's
extra rules, was still running when this record was written and gave no verdict, so the kit's
extra DRC rules were not judged on this layout.
