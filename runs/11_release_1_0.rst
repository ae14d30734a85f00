Release 1.0
===========

Release 1.0 is commit 9b971c0. Its design, constraints and flow are those of eceb923 (runs/10);
the commits between them add the record of that run and documents. ``make signoff`` from a clean
checkout of 9b971c0, with the locked limits beside it and an empty HOME, rebuilt every result and
ended SIGNOFF OPEN in 5,640 s (94 minutes): 30 checks passed, the record among them (18 of 18
figures within 2% of runs/signoff.csv), mutants stayed open as the one tool row, and frozen, levels
and faults had nothing to judge. The layout, the clock report (core_clk 2.593 ns and 0.390 ns of
skew at the slow corner in high_rate), the views and every own check with its bad cases came out as
at eceb923. Excerpt: runs/excerpts/signoff_full_9b971c0.txt.

Mutants under sign-off 1.6d
---------------------------

The sign-off's mutant check was run again on the same RTL under its version 1.6d
(``signoff run signoff/slot_sync.toml --only mutants -j 6``). It drew the same mutants and left
the same five survivors, 25 of 30 caught, with one more mutant set aside by rule and redrawn (15,
a histogram SRAM's read enable stuck high). The proofs' logs show why none was replaced:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Rule that would replace it
     - What the proof's log shows
   * - 21
     - scan_mode stuck at 1 at pin A of u_scan_output.g_chain[10].u_cell
     - proof, redundant in the RTL (the chain input is tied low)
     - stopped by ``prlimit --cpu=20`` before printing a line
   * - 22
     - u_gate_acquisition.test_enable inverted at pin SCE of u_gate_histogram.u_cell
     - a clock gate's test pin rising while [[inserted]] holds scan_en at 0
     - not set aside; the proof, on a cone without latches, printed ``SATISFIABLE``
   * - 23
     - u_event_fifo1.write_quiet stuck at 0 in the ingress write gate's enable
     - proof, a power-saving enable whose extra loads nothing uses
     - stopped by ``prlimit --cpu=20`` before printing a line
   * - 26
     - u_decoder_gate_control.decoder_gate_enable stuck at 1
     - proof, a power-saving enable whose extra loads nothing uses
     - stopped by ``prlimit --cpu=20`` before printing a line
   * - 30
     - u_slot_mapper1.product_symbol never reset
     - proof, redundant in the RTL
     - stopped by ``prlimit --cpu=20`` before printing a line

Every proof's command line carries ``prlimit --cpu=20`` at patience 10, and so did those of the
earlier trial at patience 60. The item stays the one tool row of signoff/pending.

Stand-ins
---------

Two own checks now stand in for the survivors that the earlier stand-in, ``make
dropout_gates_bad`` (22, 23 and 26), did not cover. Both run in ``make verify``, with their bad
cases in ``make verify_bad_cases``, and so in ``make signoff``.

* ``make scan_out_quiet`` (survivor 21) runs the testbench's workload on the final netlist, where
  the chain ends are connected, with scan_mode and scan_en low, and fails if any scan_out is high
  or unknown, or if the tail of chain 10 never toggles. On the layout of 3df9f57 it passed in 5 s
  of simulation: every scan_out stayed low over 140 us, and 9 of 16 chain tails toggled (chain 10
  48 times). Its bad case ties the scan_mode pin of chain 10's output gate high in a copy of the
  netlist, and fails as it must: ``scan_out[10] is 1 with scan_mode low, chain tail 1``. Chains 0 to
  5 and 7 do not toggle in this run, so an open gate there would go unseen.
* ``make mapper_proof`` (survivor 30) proves, on the slot mapper alone, that the version without
  product_symbol's reset gives the same outputs as the RTL from a start of zeros, with every
  input and the asynchronous reset free. Every output is equal at every step, and mapped_symbol
  whenever mapped_valid is high: the induction closed at length 3 in 2 s. The stronger property,
  mapped_symbol in every cycle, is false, and the run that checks it must end decided: a reset
  pulse that rises and falls between two clock edges clears product_symbol in the RTL only, and
  the next mapped_symbol differs while mapped_valid is low (a counterexample of 10 steps). The
  symbol ring reads mapped_symbol only with mapped_valid, which was read from the RTL and not
  proved. The bad case inverts bit 0 of the unreset product_symbol, and the proof rejects it with a
  counterexample that ends on a read symbol (0x3c against 0x3d).

The equivalence checker could not serve the mapper proof: it takes a cell netlist as its
candidate, starts from a reset rather than from zeros, and compares every output in every cycle.
Yosys stands in for that step (tools/README.rst).

Release summary
---------------

The block's README gave release 1.0 as follows until release 1.2.

Release 1.0 is commit 9b971c0. Its RTL, constraints and flow are those of eceb923, whose
clean-checkout ``make signoff`` with ``SIGNOFF_RECORD=--record`` wrote the record that 9b971c0
holds (runs/10). ``make signoff`` from a clean checkout of 9b971c0 rebuilt every result and ended
SIGNOFF OPEN in 94 minutes, with 30 checks passed and the mutant bar open (runs/11). Release 1.0
is released with that one item open, as the tool row of signoff/pending, and every other check
passed, so its verdict is SIGNOFF OPEN and not SIGNOFF PASS. A release run of the sign-off allows
nothing pending, so it was not run.

It ships the abstract views/slot_sync.lef and the six timing models
views/slot_sync_{high_rate,low_rate}_{slow,typ,fast}.lib, with the GDS, the netlists with and
without supply pins, the SPEF of the maximum and minimum corners and the SDC of the three modes
that ``make views`` builds into build/views (doc/integration.rst).

To rebuild it, check out 9b971c0 and run ``make signoff``, which builds the layout and the views,
runs the own checks and then the whole sign-off. ``make views`` alone gives the shipped files.
The stand-ins for survivors 21 and 30 came after release 1.0, on the same layout. Release 1.0's
interface note gives 24 us as the longest high-rate turnaround from a codeword's last beat to its
first extrinsic; the design allows about 20 us (20.15 us measured), since the ring streams 1.25
core cycles a beat, and release 1.1's note says so.

Release 1.0's own figures, from its layout of 3df9f57 and the release runs of eceb923 and 9b971c0:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Run
   * - Clock, high_rate
     - 9.009 ns, setup met at the slow corner
     - +0.737 ns (slow corner, extracted)
     - sign-off, slack
   * - Setup, low_rate and scan_shift
     - met at the slow corner
     - +1.845 ns and +1.058 ns
     - sign-off, slack
   * - Hold
     - met at the slow and fast corners
     - +0.329 ns slow, +0.100 ns fast, all three modes
     - sign-off, slack
   * - Event rate
     - at least 400 Mevent/s
     - 400 Mevent/s
     - testbench workload
   * - Symbol rate, no codeword lost
     - 100 Msymbol/s offered
     - 100.01 Msymbol/s, none lost
     - testbench workload
   * - Phase correction
     - within 16 core cycles
     - 126.3 ns (14 cycles)
     - testbench phase_sweep
   * - Rate change high to low to high under traffic
     - no event lost, no runt pulse at the switch output
     - none lost on any lane, shortest core clock phase 4.430 ns (slow SDF), RTL and final
       netlist
     - make rate_change
   * - Cells
     - about 105,000 (ceiling 210,000)
     - 106,649 synthesized (106,639 by the sign-off's count), 127,047 placed
     - synthesis report, sign-off size, make layout
   * - Die
     - the frozen outline, at most 6,540,000 um2
     - 3,131.0 x 2,086.6 um, 6.53 mm2
     - make layout, sign-off goals
   * - Utilization
     - 62% at the floorplan
     - 63.8% at the floorplan, 65.1% routed
     - floorplan check
   * - Clock insertion
     - at most 3.0 ns (slow corner, both rate modes)
     - 2.672 ns (clk_hi), core_clk 2.593 ns, clk_lo 2.510 ns, tdc_clk 1.617 ns, hclk 1.136 ns
     - make clock_report
   * - Clock skew per domain
     - at most 0.6 ns
     - 0.390 ns (core_clk), 0.243 ns (clk_hi), scan_clk 0.406 ns in scan_shift
     - make clock_report
   * - SRAM clock pins
     - ahead of their capture registers
     - by 0.137 to 0.214 ns
     - make clock_report
   * - Static IR drop
     - at most 3% per rail
     - 0.092% (1.1 mV) on VDD, 0.085% (1.02 mV) on VSS
     - sign-off, ir
   * - Idle to full-load power
     - at most 15%
     - 9.6% (6.92 of 72.12 mW)
     - make power_ratio
   * - Scan
     - 16 chains within 5%, scan_en timed
     - 16 chains of 1,191 to 1,192 flops, shift passes, scan_en met in scan_shift
     - floorplan check, make scan_shift, sign-off slack
   * - DRC, LVS, antenna
     - clean
     - 0 markers of 862 kit rules, LVS and antenna clean (SRAMs as black boxes)
     - sign-off, drc, lvs, antenna
   * - Mutants
     - 26 of 30 over all modules, 14 of 20 in control
     - 25 of 30 and 20 of 20, not met (the tool row of signoff/pending)
     - sign-off, mutants
   * - Coverage
     - 90% of lines and branches
     - 99.0% of lines, 98.3% of branches
     - sign-off, coverage
   * - Equivalence
     - final netlist equal to the RTL
     - ``make equivalence`` proves the synthesized and the final netlist equal to the RTL, scan held
       off. The sign-off's rtl check notes that 225 of its 60,414 compare points
       (u_slot_mapper0.partial_high and others) rest on 20,000 random cycles, not on a proof.
     - make equivalence, sign-off equiv and rtl

The block is one flat level, so flat timing across a hierarchy does not apply. Timing is signed
off on the one level in all three modes.
