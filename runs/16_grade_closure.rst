Grade closure
=============

Release 1.1 left the 125 MHz grade open on the locked testbench's phase_sweep run and the checks
that it stops, and listed weaknesses in the core period's seed, the detector's wait and the scan
output check. This record covers the revised locked testbench, the next revision prepared for the
lock, the fixes that the weaknesses led to, and the layout of the result at 8.0 ns. No release is
made here.

Locked testbench revision
-------------------------

The locked model and testbench now mark unsure, at each codeword comparison, the photons that an
open window still holds. With them applied to 9d307ed, the grade's function checks passed:

.. list-table::
   :header-rows: 1

   * - Check (signoff run --only, 125 MHz)
     - 9d307ed with the revised lock
   * - bench
     - 19 of 19, extrinsic_to_phase 126.5 ns
   * - coverage
     - lines 98.9%, branches 98.0% by the locked testbench alone
   * - mutants
     - 86.7% by the locked testbench alone, control 100%

The phase_sweep, mutant, coverage and gate simulation rows of the grade were removed from the
pending list, and ``make phase_sweep_125`` was retired, since its copies of the model and
testbench carried the same marking.

Core period at 8.0 ns
---------------------

A new bench (``make core_ticks``) holds tdc_rst_n in a dropout soon after a core reset, soon after
a switch to high rate, and at once after a switch made inside the dropout, and checks every photon
of the following codewords against its true time. On the RTL of 9d307ed, at 8.0 ns, a held
tdc_rst_n of 6 us or more re-anchored the NCO:

.. list-table::
   :header-rows: 1

   * - tdc_rst_n held
     - Estimate at the return
     - Result
   * - 100 ns
     - 1.47 periods ahead
     - pass
   * - 5.8 us
     - 81.7 periods ahead
     - pass
   * - 6.0 us
     - 84.5 periods ahead
     - anchored anew, 3,330 of the next 3,780 symbols without their photon
   * - 20 us
     - 279.8 periods ahead
     - anchored anew in all three cases, 10,229 of 11,340 symbols wrong

The fix (94c4109) replaces the period in use with the advance over the first 256 cycles of each
measurement window when the two differ by 64 quarter ticks or more, and keeps each clock's last
measured period across rate changes. At 8.0 ns the early estimate reads 3,280 quarter ticks
against a true 3,277.1. The 20 us runs then end between 0.18 periods ahead and 1.86 behind at
8.0 ns and 1.7 to 2.3 behind at 9.009 ns, with none of the 11,340 symbols wrong. The bad case, the
nominal period alone, anchors anew in all three cases (review row L10).

Mutant check after the fix
--------------------------

The fix moved the mutant check's random start states, and both configurations fell to 25 of 30
(83.3%). The new survivor was the decoder gate's reset term inverted, which the locked
testbench's resets_domains run had caught from its random start before. The run with no mutant on
also failed from 2 of 80 other random starts (seeds 1 and 70), on the NCO anchor's grid check. A
trace of seed 1 showed the cause: the acquisition gate is the one branch gate shut in reset, so
with a core reset synchronizer that starts low the acquisition bank saw neither a clock edge nor
a reset edge, and a random apply_valid added about 1,184 ticks to the NCO's base every cycle. The
acquisition gate's enable is now ORed with the core reset, as the decoder gate's is (c143906,
review row L11). In silicon the asynchronous reset acts at its level, so the fault is one of the
simulation's start states only.

.. list-table::
   :header-rows: 1

   * - resets_domains, random starts 1 to 80
     - 9d307ed + 94c4109
     - c143906
   * - no mutant, 8.0 and 9.009 ns
     - 78 of 80 pass
     - 80 of 80 pass
   * - decoder gate's reset term inverted
     - caught from 8 starts
     - caught from 4 starts, the locked one (7) among them

On c143906 the grade's mutant check catches 27 of 30 (90.0% by the locked testbench alone) and
100% in control. The survivors are a scan output gate's scan_mode pin stuck high, the histogram
gate's test enable inverted and one lane's write-quiet flag stuck low, all of which change only
power or scan.

A plain simulation of the RTL with assertions still fails the ring's one-role assertion from 2
of 80 random starts, at the first ring clock edge before the core reset synchronizer has acted.
The sign-off's random-start runs read the RTL without assertions. This stays open.

Detector wait and scan outputs
------------------------------

``make detector_wait`` reaches the detector's one-cycle wait from the ports: four codewords cut
short at 5 positions and a gap of three dropped words inside a codeword make the words at
positions 0, 0, 0, 0 and 8 wait, at both grades' clk_hi over three seeds, and the loop's period
correction equals the reference model's (79, 1,071 and 306). Without the wait the ring SRAM's
idle-cycle assertion fires and the correction is -249 against 79. A stuck-at-1 on the ring's
read register load enable passed the locked testbench unchanged in a run made for this record,
and is answered by the argument in the specification's Codeword buffers section.

``make scan_out_quiet`` now forces the last flop of each chain to 1 in turn while the resets are
held, with the tails traced from the netlist under test. Only 5 of the 16 tails toggle in the
workload (chains 10 and 12 to 15), so gates left open on the other 11 went unseen before. The
bad case opens the gate of chain 3.

Next testbench revision
-----------------------

tests/cases/testbench_revision.patch narrows the open-window marking to ambiguity windows and adds
the grade's workload at 0.45 ns slots with clk_hi 100 ppm slow (``+test=workload +seed=1
+symbol_ps=9000 +drift_ppm=100``). ``make bench_revision`` applies it to copies of the locked
files and runs every bench run of both design files on the RTL:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - 12 at 9.009 ns, revised and locked
     - 12 of 12 pass, every printed line equal
   * - 12 at 8.0 ns, revised
     - 12 of 12 pass (400 Mevent/s, 100.000 Msymbol/s, 126.5 ns)
   * - grade workload at 8.0 ns
     - pass, 400 Mevent/s, 111.113 Msymbol/s

No run of the bench compares a codeword while a discard window is open, because the bench fails
a symbol beat in a dropout first, so the narrowing is seen only on a design that streams through a
dropout (tests/cases/dropout_status_only.sed). There the revision fails codewords 8 and 9, which
the locked files pass. The fixed 49,152-tick move passes the grade's workload, which has no rate
switch. The fault that only the grade's rate shows is a mapper reciprocal without its six low bits
(tests/cases/mapper_recip_low_bits.sed), which fails codeword 1 at 0.45 ns slots and passes at
0.5 ns. The design files name at most twelve runs, so the grade's workload will replace the
0.5 ns workload there once the revision is locked.

Layout
------

``make layout`` (8 threads), build/flow/reports at the flow's slow corner with the 8.0 ns
constraints:

.. list-table::
   :header-rows: 1

   * - Stage
     - 0457496 (runs/14)
     - 94c4109
     - c143906
   * - Placement (make timing, ideal clocks), setup / hold
     -
     -
     - -0.176 / -0.598 ns, before the tree and repair
   * - Clock tree, setup / hold fast
     -
     -
     - +0.799 / +0.100 ns
   * - Global route, setup / congested edges
     -
     -
     - +0.804 ns / 18
   * - Final setup, high_rate / low_rate / scan_shift
     - +1.027 / +1.027 / +0.926 ns
     - +0.828 / +1.093 / +0.794 ns
     - +0.859 / +1.024 / +0.813 ns
   * - Final hold, slow / fast
     - +0.339 / +0.121 ns
     - +0.347 / +0.118 ns
     - +0.319 / +0.121 ns
   * - Cells, utilization
     - 127,774, 65.3%
     - 130,361, 65.7%
     - 128,646, 65.5%

The worst high_rate path after the clock switch synchronizer is now the core reset's recovery at
the decoder port's symbol write pointer (+0.83 ns), a net buffered across the die. The early
period estimate is not among the worst paths. 0 router markers.

The first run of ``make rate_change_timed`` on the new layout failed at the slow corner with
14,552 timing check violations and codeword 1 off the model. The SDF had taken the sign-off run's
extraction left in the build by an earlier layout. The SDF now takes the views' extraction of the
final layout at each interconnect corner, and the run passes at both corners (review row L12).

Own checks and sign-off
-----------------------

On the working tree of c143906, with the views of its layout renewed and checked, ``make verify``,
``make verify_bad_cases``, ``make throughput`` (111.108 and 111.111 Msymbol/s, RING_LATE 0),
``make sdc_bounds``, the floorplan, final and route checks and both power ratios passed. The idle
power is 10.1% of full load at 111 MHz (7.39 of 73.16 mW) and 10.0% at 125 MHz (8.05 of
80.43 mW), against 9.7% and 9.6% in release 1.1.

``make clock_report`` failed at the slow corner in high_rate and low_rate: ring SRAM 2's clock pin
arrives 0.013 ns after its earliest capture register (read_data[13]), where the other nine SRAMs
lead by 0.039 to 0.199 ns. core_clk has 2.380 ns of latest insertion and 0.377 ns of skew there.
The rule is the plan's margin for the two-cycle read, which the sign-off times with the skew as it
is, so the check is listed as a miss in signoff/pending rather than mended with a new tree and
route in this round.

The 125 MHz configuration's whole sign-off (``signoff run signoff/slot_sync_125.toml -j 10
--record``, runs/excerpts) ended SIGNOFF OPEN with 29 checks passed, open only on the symbol rate
goal's pending row:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (559a303)
     - c143906
   * - Setup, slow, high_rate / low_rate / scan_shift
     - +1.016 / +1.016 / +0.905 ns
     - +0.825 / +0.989 / +0.787 ns
   * - Hold, slow / fast
     - +0.351 / +0.114 ns
     - +0.353 / +0.110 ns
   * - Static IR drop, worse rail
     - 0.110%
     - 0.119% (1.43 mV)
   * - Power, workload run, typical corner
     - 131.4 mW
     - 132.6 mW
   * - bench, coverage, mutants, gate simulation
     - open (locked phase_sweep)
     - 19 of 19; 98.9% / 98.0%; 90.0%, control 100%; 24 of 24
   * - DRC (density not checked)
     - pass
     - pass, 3,596 s

The worst high_rate setup path now runs from the rate select to the NCO's grid period
(+0.825 ns), where the rate switch's grid hold lies.

The 111 MHz configuration's whole sign-off of the same layout (``signoff run signoff/slot_sync.toml
-j 10 --record``) ended SIGNOFF PASS with 30 checks passed: setup +1.468 / +1.468 / +1.261 ns at
9.009 ns (release 1.1: +1.494 / +1.494 / +1.379 ns), hold +0.353 / +0.110 ns, IR drop 0.111%,
125.7 mW, gate simulation 24 of 24 and mutants 90.0% with control 100%. Both runs renewed their
rows of runs/signoff.csv. A clean checkout of d4dff9a passed ``.ci/run`` with an empty HOME in
1,019 s, and its layout's final report equals the working tree's.
