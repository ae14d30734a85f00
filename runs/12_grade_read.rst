Ring read at 125 MHz
====================

At 8.0 ns the only paths that fail after placement are the ring SRAM reads. With ideal clocks
(``make timing`` at b38154f) the worst of 207 failing endpoints is a read register at -0.360 ns,
and every other class keeps 0.89 ns or more: the acquisition bins +0.890, register port crossings
+0.970, decoder port +1.050, error detector +1.050, histogram reads +1.160, mappers +1.280 ns.
After the tree and its repair the reads alone still fail, at -0.182 ns (TNS -41.2 ns), while the
next path, a clk_hi recovery check, keeps +0.72 ns. The read has no logic on it: A_CLK to A_DOUT
takes 7.27 to 7.44 ns in the kit's slow model, by the SRAM clock's slew, and the read register's
setup 0.29 to 0.32 ns.

Useful skew
-----------

We tried useful skew first, on trial trees built on the 8.0 ns placement (``make cts_trial`` at
d658779, slow corner, placement estimates). Each trial puts one delay stage before the read
registers on each of their 90 leaf nets after the tree (``TRIAL_READ_SKEW``), and some also move
each ring SRAM's clock pin up the tree by two or four stages of the same polarity
(``TRIAL_SRAM_LEVELS``), so that the SRAM is clocked earlier without delaying any other sink. Skew
is the spread of core_clk over every flop and SRAM clock pin, as the clock report takes it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Read registers
     - SRAM clock
     - Worst read slack, ns
     - core_clk latest, ns
     - core_clk skew, ns
   * - none
     - as built
     - as built
     - -0.285
     - 2.376
     - 0.251
   * - l1b1
     - sg13g2_buf_1
     - as built
     - -0.152
     - 2.601
     - 0.476
   * - read_delay_d1
     - sg13g2_dlygate4sd1_1
     - as built
     - -0.052
     - 2.712
     - 0.587
   * - l2b1
     - sg13g2_buf_1
     - two stages up
     - -0.056
     - 2.653
     - 0.617
   * - l2b1b1
     - two sg13g2_buf_1
     - two stages up
     - +0.027
     - 2.744
     - 0.708
   * - l2d1
     - sg13g2_dlygate4sd1_1
     - two stages up
     - +0.045
     - 2.765
     - 0.729
   * - l4d1
     - sg13g2_dlygate4sd1_1
     - four stages up
     - +0.125
     - 2.966
     - 1.120

A trial on the 1.0 placement with sg13g2_dlygate4sd2_1 (about 0.4 ns) reached +0.030 ns but put
the read registers at 3.035 ns, over the 3.0 ns insertion limit. The clock report on the
read_delay_d1 tree gives core_clk 0.587 ns of skew and 2.712 ns of insertion at the slow corner in
both rate modes, within 0.6 and 3.0 ns, but its reads stay 0.052 ns short on placement estimates,
with nothing left for routing and extraction. Every trial that meets the read is over the 0.6 ns
skew limit, because the SRAM and its read registers then span the whole of core_clk's spread. So
useful skew cannot hold, and the ring takes the two-cycle read.

Two-cycle read
--------------

Consecutive words of a codeword now alternate between the two SRAMs of a pair (word bit 0
selects the SRAM), so the stream still reads one word a cycle while each SRAM is read every other
cycle. The read register loads only at the second edge after the access. The detector reads each
word once for both of its symbols and, where a buffer's positions jump, waits one cycle rather
than read one SRAM twice running. An assertion in ring_ram (idle_cycle) fails if an SRAM is
enabled in two consecutive cycles, and the rate modes time the read as a multicycle of two
(constraints/ring_read.tcl). ``make ring_read`` runs the workload and latency at 8.0 ns with the
assertion and passes; its bad case, the old layout of one SRAM for each half codeword, trips the
assertion 38 us into the workload, before the first data error.

The stream and the detector each gain a cycle of latency. The locked testbench passes all twelve
runs at 9.009 ns, and the phase correction now takes 15 core cycles (136.3 ns), inside the budget
of 16. At 8.0 ns eleven runs pass; phase_sweep fails as it did before the change, for the
testbench's own reason (signoff/pending). The grade's throughput runs are unchanged: 111.108 and
111.111 Msymbol/s, RING_LATE 0, longest turnaround 18.79 us.

The layout closed at 8.0 ns with margin (``make layout`` at 28a06fb, excerpt
runs/excerpts/layout_final_28a06fb.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - Single-cycle read (b38154f)
     - Two-cycle read (28a06fb)
   * - Setup WNS, high_rate / low_rate / scan_shift, slow
     - -0.198 / +1.488 / +0.767 ns
     - +1.325 / +1.325 / +1.029 ns
   * - Setup TNS
     - -29.607 ns
     - 0
   * - Hold WNS, slow / fast
     - +0.341 / +0.128 ns
     - +0.336 / +0.123 ns
   * - Cells, utilization
     - 125,319, 64.8%
     - 126,763, 65.2%
   * - Router markers
     - 0
     - 0

The worst paths are now a clk_hi recovery check into the clock switch (+1.03 ns in scan_shift),
the decoder port's input (+1.33 ns) and the NCO period on a rate change (+1.41 ns). The clock
report (``make clock_report``) gives core_clk 2.097 ns of insertion and 0.351 ns of skew at the
slow corner in high_rate, and clk_hi 2.230 and 0.299 ns, against 2.593 and 0.390 ns for core_clk
in the release 1.0 layout. Why the tree came in lower was not looked into.
