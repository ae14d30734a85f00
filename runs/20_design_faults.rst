Design faults and the new layout
================================

Eight faults were found at the ports of release 1.2 with the register address change, each with
inputs that the Slot Synchronizer Interface and Specification allow. All of them are mended in one
change of the RTL, which also takes the register address change into the RTL itself, and the
layout is built anew by the flow from that RTL. The metal-only ECO of runs/19 is no longer
needed, and eco/ keeps it as it ran at e70d608.

Each mend has a bench of its own that fails on the RTL as it stood (a sed or patch in
tests/cases/ puts the old code back in a copy) and passes after the mend. The runs below are from
the working tree of the merge commits, at clk_hi 9.009 ns unless stated.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Bench, before / after
   * - A register access that meets core_rst_n ends OKAY, a read with 0
     - The register file cleared the acknowledge toggle and read data with the core reset, and a
       cleared toggle equal to the request passed as an answer.
     - The toggle and read data have no reset. After each release the toggle is first set equal
       to the synchronized request without an access.
     - ``make access_reset``: 40 of 80 unanswered accesses ended OKAY and 82 of 84 answered reads
       returned 0 / all 80 ERROR, every answered read OKAY with 2000 (9.009 and 8.0 ns)
   * - A RATE write during a rate switch, or just after it, moves the NCO's grid
     - CLOCK_STATUS bit 4 fell when the clock chains had changed, before the NCO's rebase ended,
       and the core took a new rate during the rebase.
     - The NCO reports the rate its grid has settled on. Bit 4 holds until that crosses to hclk,
       and the core takes no new rate before it.
     - ``make rate_rewrite``, 44 switch pairs: 14 off the grid by 36 to 5,104 cycles, RING_LATE
       604 / none off the grid, RING_LATE 0 (9.009 and 8.0 ns)
   * - After tdc_rst_n an old first event sets TDC time behind the photons for good
     - TDC time was loaded from the first event taken and never moved, so it trailed by that
       event's age.
     - For 8 cycles after the load, while TDC time is still invalid, the count jumps to the latest
       coarse time taken. After that it catches up one extra count a cycle and never moves back.
     - ``make tdc_restart``: RING_LATE 10,818, every event lost (held run) / RING_LATE 3, no event
       lost
   * - Extrinsic words for a reused buffer steer the loop with another codeword
     - The decoder port kept the last four tags while the ring has three buffers.
     - One tag a buffer, set by the codeword's last beat and cleared by the next codeword's first.
     - ``make extrinsic_reuse``: 40 of 40 words used / 40 dropped and counted
   * - Low rate: the documented decoder turnaround loses extrinsics
     - The detector could read a buffer only while it was held, and the writer took it back
       before a 160 us turnaround had been read.
     - In low-rate mode a held buffer that the writer takes back stays readable ahead of the
       writer.
     - ``make extrinsic_reuse``, two codewords at 25 Mbeat/s and 160 us: 2,236 of 7,560 words
       dropped / none
   * - After the ring branch's clock has stopped, the ring drops fresh photons
     - The safe-symbol pipeline held values from before the stop, which placed the window up to
       128 symbols behind, and a smaller lag was closed only one symbol at a time.
     - The pipeline is marked invalid at the first edge after the stop, and the first fresh safe
       symbol restarts the window at any distance.
     - ``make ring_restart``: RING_LATE about 750 a dropout at full load, up to 183 photons
       missing / RING_LATE 0, none missing
   * - A dropout with a decoder at its lowest rate never takes effect
     - The abandon lasted one cycle, so the writer started a codeword at every later position 0.
     - The abandon holds from the core's dropout request until the dropout ends or is cleared.
     - ``make dropout_slow_reader``: STATUS bit 0 still low at the bound, codewords written 73 to
       450 us after the request streamed / bit 0 within the bound, only complete codewords
       streamed (high and low rate)
   * - The loop's rate path has no usable setting
     - The period step was kept in 2^-16 ticks and applied for every word, so the smallest step
       gave an integral gain about 50 times the proportional one, and larger KI gave none.
     - P_adj has 16 more fraction bits (2^-32 ticks), and the step (e x 2^16) >>> KI is in those
       units. KP 18 and KI 17 hold a 1 ppm step at high rate, KP 16 and KI 15 at low rate.
     - ``make loop_rate``: at KI 17, 24 and 25 on the old path photons leave their slots / every
       photon in its slot, standing phase error under 0.25 tick, P_adj within 4% of the offset

The specification and the interface now state each mended rule. The register address change of
runs/19 is part of the RTL, and the survey and assertion of runs/19 read the RTL with a patch that
puts the release 1.2 input stage back as their bad case.

Changed rules in the testbench
------------------------------

Two runs of the locked testbench check a rule that a mend has changed, and fail by design at both
grades. signoff/pending lists both, with the rule that replaces the old one:

* resets_domains checks that the NCO anchors within 16 tdc_clk cycles of the first event after
  tdc_rst_n. Its first event is held through the reset handshake, and TDC time now follows the
  freshest event of the settling cycles, so the anchor lies 3 cycles beyond what the run allows.
* loop checks that NCO_PERIOD reaches the correction limit after two words at KI 0. The period
  step is now in 2^-32 ticks, and two words move NCO_PERIOD by about 500 units of 2^-16 tick.

Both runs fail on both netlists too, and the sign-off's coverage and mutant checks stop at the
first run that fails without a mutant. ``make function_stand_in`` runs those two checks on a copy of
each grade's design file without the two runs (scripts/function_design.py), so that coverage and
the mutant draw are still measured. The project's benches of the changed rules cannot serve there
as extra benches, since each reads signals inside the design, which the sign-off's builds of the
RTL do not keep.

Own checks under the new rules
------------------------------

Five own checks assumed the old rules and were brought into line, each with its bad case failing
again:

* ``make detector_wait`` compares the loop's period correction with the model's errors at KI 0,
  where one unit of error is one 2^-16 tick, as KI 16 was before.
* ``make ring_read_bad`` and ``make random_starts_bad`` look for the ring's one-request assertion,
  which replaced the one-role assertion when the detector began reading ahead of the writer.
* ``make random_starts`` passes a start whose only error is the listed anchor check of
  resets_domains, which ran to its end with no assertion fired: 80 of 80 at each grade.
* ``make bench_grade_bad`` also cuts the dropout request from the ring's abandon, so that the copy
  that takes the request into STATUS alone streams codewords in a dropout again.
* ``make power_ratio`` times its idle window from the STATUS read that first shows the dropout in
  effect (300 to 1,100 ns after it), since the dropout now waits for the complete codeword, and
  counts an access whose data phase reaches into the window.

Two survivors of the stand-in mutant draw lie in mended logic, and own bench runs now answer them:

* P_adj's negative limit (a constant bit of PERIOD_ADJUST_MIN inverted): ``make loop_rate`` drives
  P_adj to both limits in low-rate mode and checks NCO_PERIOD word by word. At high rate the
  negative limit is out of reach, since a symbol 128 ticks short is shorter than a core cycle.
* The saturated lead of TDC time (8'hff read as 8'hfe): ``make tdc_restart`` holds tdc_rst_n 5 us
  with events offered, and follows the TDC time count cycle by cycle against the rule.

The sign-off's draw does not count either, since both benches read signals inside the design.

The control draw catches 18 of 20 (90%, bar 70%). Its two survivors are answered as follows:

* Survivor 95, buffer 1's held flag stuck at 0 where the error detector's reads select the ring's
  SRAMs, so that a third of the codewords give the loop stale words: the third case of ``make
  loop_rate_bad`` (tests/cases/loop_rate_detector_buffer.sed) fails the 1 ppm step run with a
  standing phase error of 51.8 ticks and 73,670 wrong symbols. Its bench reads the NCO inside the
  design, so the sign-off's draw does not count it.
* Survivor 110, symbol_advance without reset: it keeps its old value only while the core reset is
  asserted and for the first cycle after the release, and its one reader, the acquisition bank,
  counts it only while dwelling, which the reset clears and only a register write starts again. So
  it reaches no port. This rests on reading the RTL; no test shows it.

Layout
------

The flow built the layout from the mended RTL in an empty build folder (``make layout``, 1,183 s
on 8 threads beside other runs). Nothing in the floorplan, constraints or flow settings changed.
The sign-off counts 110,720 synthesized cells, against 109,060 at release 1.2. Both layouts below
were built this way on the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL of 9416147 (release 1.2 with the register address change)
     - Mended RTL (967e5cc)
   * - Placed cells, utilization routed
     - 129,038, 65.8%
     - 129,839, 66.0%
   * - Flow's final slack at 8.0 ns, slow corner, setup / hold
     - +0.723 / +0.321 ns
     - +0.934 / +0.340 ns
   * - Hold at the fast corner
     - +0.123 ns
     - +0.121 ns
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0

On the new layout ``make clock_report`` passes at every mode and corner: core_clk insertion 2.348 ns
and skew 0.360 ns at the slow corner (2.685 and 0.482 ns on release 1.2), and every SRAM's clock
pin leads its capture registers by 0.104 to 0.261 ns slow and 0.042 to 0.096 ns fast.

The views of both grades were built anew and committed (``make update_views``); the views check
passes within 3.9 ps of the layout's own timing.

Sign-off
--------

The whole sign-off of each grade ran on this layout with ``--record``: at 111 MHz in the working
tree of d6a6aba, beside the stand-in and own checks; at 125 MHz first in the working tree of
2301c6e, where it had not finished when the rest of this record was written, and then in a clean
tree at 132480a, with the layout and views built there from an empty build folder (the flow's final
slack, cell count and views came out the same as before). The 125 MHz column is that last run
(runs/excerpts/signoff_full_125_132480a.txt, 5,575 s); it renewed the grade's rows of
runs/signoff.csv. On the same build the 111 MHz whole sign-off ran again at 8e72521, beside
``make -j 2 own_checks`` (877 s, passed), the clock report and ``make function_stand_in`` (1,505 s):
SIGNOFF OPEN with 26 checks passed and the same listed items, every figure as in the d6a6aba column
and the record unchanged (runs/excerpts/signoff_full_111_8e72521.txt, 5,678 s). The stand-in gave
the figures below again, with the same survivors.

.. list-table::
   :header-rows: 1

   * - Check
     - 111 MHz (d6a6aba)
     - 125 MHz (132480a)
   * - Verdict
     - SIGNOFF OPEN, 26 passed, open: bench, coverage, mutants, gatesim (listed)
     - SIGNOFF OPEN, 26 passed, the same four open and listed
   * - Setup, slow corner, high_rate / low_rate / scan_shift
     - +1.548 / +1.548 / +1.380 ns
     - +1.038 / +1.548 / +0.906 ns
   * - Hold, slow / fast
     - +0.358 / +0.110 ns
     - +0.358 / +0.110 ns
   * - Testbench runs
     - 17 of 19, resets_domains and loop listed
     - 17 of 19, the same
   * - Phase correction, symbol rate
     - 143.7 ns, 99.995 Msymbol/s
     - 122.5 ns, 111.11 Msymbol/s
   * - Gate simulation
     - 20 of 24, the two listed runs on both netlists
     - 20 of 24, the same
   * - Equivalence, RTL check
     - 6 of 6; 7 of 7, 220 of 61,404 compare points on random cycles
     - 6 of 6; 7 of 7, 222 of 61,425 compare points on random cycles
   * - DRC with the kit's extra rules, LVS, antenna
     - 0 markers of 862 rules (9,375 s), clean, clean
     - 0 markers of 862 rules (the same GDS as at 111 MHz), clean, clean
   * - IR drop, power on the workload
     - 0.080%, 124.9 mW
     - 0.090%, 140.8 mW
   * - Stand-in coverage, lines / branches
     - 98.3% / 97.4%
     - 98.4% / 97.2%
   * - Stand-in mutants, all / control
     - 23 of 30 (76.7%) / 90%
     - 23 of 30 (76.7%) / 90%

The timed rate change runs on the final netlist report setup checks at synchronizer first stages
alone at 111 MHz (166 at the slow corner, 56 at the fast one) and none at 125 MHz. The histogram
input stages and u_slot_mapper3.entry_time appear in none of them.

Not run or unchecked
--------------------

* ``make signoff`` as one command from a clean checkout, and ``make release``. The layout, views and
  own checks were built in the working tree from an empty build folder, and the own checks that
  failed first under the new rules were run again after their repair.
* The first 125 MHz sign-off, in the working tree of 2301c6e, was stopped before its DRC and RTL
  check had finished; CI passed from a clean checkout of c313bfe in 3,329 s beside it. The run at
  132480a replaced it. A 111 MHz whole run started beside that one was stopped after 1,304 s by the
  machine's memory limit (two whole runs at once need more than its 47 GB); the checks that it had
  finished (slack, power, bench, equivalence, crossings, antenna) gave the figures of the d6a6aba run.
* CI passed from a clean checkout of 132480a in 1,631 s, beside the end of that 125 MHz run
  (runs/excerpts/ci_132480a.txt), and from a clean checkout of eb046d9 in 1,504 s, alone
  (runs/excerpts/ci_eb046d9.txt). Later commits change records and documents only.
* The rules that the two listed testbench runs check stay in the lock until it takes the new ones.
