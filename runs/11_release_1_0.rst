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
