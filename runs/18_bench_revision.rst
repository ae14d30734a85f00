Testbench revision and whole sign-off of release 1.2
====================================================

Release 1.2 failed its release runs on the mutant bar alone: the locked testbench caught 24 of 30
mutants of the RTL since 47f6c5b at both grades, and at a release only the design file's bench
counts. This record covers the next testbench revision, which the lock can take, the whole
sign-off of the release layout without the release bars, and a trace of the timed rate change
runs' timing checks. The layout of 8c3ff34 is unchanged.

Testbench revision
------------------

tests/cases/testbench_revision.patch changes the locked testbench and model. ``make
bench_revision`` applies it to copies, builds them into one program and runs every bench run of
both design files on the RTL, as the sign-off runs them. The design files are unchanged, so the
bench keeps its twelve runs, its watchdog and its place at the ports.

.. list-table::
   :header-rows: 1

   * - Change
     - Requirement it follows
   * - Bring-up writes CORE_TICKS_HI and CORE_TICKS_LO from the nominal clock periods (3690 or
       3277, and 10240). The register run keeps the reset values.
     - Interface note, 125 MHz grade and register map
   * - The model's register map lists CORE_TICKS_HI and CORE_TICKS_LO with their reset values, so
       the register run reads, writes and restores them.
     - Interface note, register map
   * - PERIOD_HI, RECIP_HI and ACQ_BIN_TICKS of a fine grid are rounded once. At 0.45 ns slots
       ACQ_BIN_TICKS is 184 where a cast that rounds after adding a half gave 185. The other two
       values do not change.
     - Specification, acquisition bank, and interface note, 125 MHz grade
   * - At the end of the dropout run, after a tdc and a core reset with no traffic, CORE_TICKS_HI
       holds the other grade's period, a dropout is entered, and traffic starts. Once TDC time is
       valid the right period is written, and a tdc_rst_n of 20 us starts a free run within
       940 ns of the first event, before the 256-cycle estimate. The NCO must keep its anchor
       (NCO_TIME and NCO_SYMBOL) and the next codeword must match the model.
     - Interface note, CORE_TICKS_HI (the NCO counts free runs on it until it has measured clk_hi),
       and specification, free run bounds
   * - From the second clk_hi edge of dec_rst_n, also when the reset has had no edge since power-up,
       dec_symbol_valid and dec_extrinsic_ready must be 0.
     - Specification, clock gating (each gate is open from the first clock edge of a reset), and
       interface note, reset to first transfer

``make bench_revision`` on 7ca37f5 with the patch passed all twelve runs at each grade. The
simulator took 12.3 s at 9.009 ns and 15.4 s at 8.0 ns, built once and beside other runs. The
sign-off's bench check measured 4.5 s at 9.009 ns (rtl_simulation_s).

``make bench_revision_bad`` meets each new check with the design change that it was written
against, in a copy of the RTL:

* The NCO's measured flag set at every window start (tests/cases/core_ticks_measured_early.sed,
  which has mutant 8's effect) fails the revised dropout run at both grades. After the free run the NCO
  stands 2,158,592 ticks from the anchor that it left, and the next codeword does not come. The
  locked files pass the same design.
* CORE_TICKS_HI reset to 3277 in the register file (tests/cases/core_ticks_hi_reset.sed) fails
  the revised register run at both grades on the reset value that the model now lists.
* The corrected free run's own guard, which fails a run whose free run starts after the 256-cycle
  estimate could have replaced the period, fires with clk_hi at 3.0 ns, where the 256 cycles last
  768 ns and the free run starts 860 ns after the first event.
* The decoder gate opened with the reset released instead of asserted
  (tests/cases/decoder_gate_reset_inverted.sed, mutant 13's change) fails the new reset check from
  4 of 64 random starts of the register run at each grade. The RTL passes from all 64. A start
  shows the fault only where the decoder's reset synchronizer and gate enable flop start low and
  the port's valid starts high, which is about one start in sixteen.

Trial of the mutant check
-------------------------

A clone of 7ca37f5 with the patch applied ran ``signoff run CONFIG --only
design,bench,coverage,mutants`` at each grade. The sign-off refuses ``--release`` with ``--only``
(a release runs every check), so the runs were read against the release bar of 85%. The lock
check of such a copy differs from the lock by design and was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 125 MHz
   * - Bench
     - 19 of 19, 12 runs, 4.5 s of simulation
     - 19 of 19, 12 runs, 5.1 s of simulation
   * - Coverage, lines and branches
     - 98.8%, 98.0% (98.4%, 97.3% with the locked files)
     - 98.9%, 98.0% (98.5%, 97.3% with the locked files)
   * - Mutants caught, all
     - 25 of 30 (83.3%, bar 85%)
     - 25 of 30 (83.3%, bar 85%)
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
   * - Bench figures
     - 400 Mevent/s, 100.01 Msymbol/s, 143.9 ns
     - 400 Mevent/s, 111.11 Msymbol/s, 126.5 ns
   * - Run time
     - 703 s
     - 702 s

The revision moves bench_extrinsic_to_phase_ns from 136.3 to 143.9 ns at 111 MHz, since the
bring-up writes shift every run's traffic, and leaves the 125 MHz figures as they were. The record
will need that figure renewed once the lock holds the revision. Excerpts:
runs/excerpts/bench_revision_trial_111_7ca37f5.txt and bench_revision_trial_125_7ca37f5.txt.

The sign-off's gate simulation ran the revised bench on the layout of 8c3ff34 (``signoff run
CONFIG --only gatesim`` in a clone of e2140ee with the patch applied and the whole sign-off's
build). The revised bench passed every run on the synthesized and the final netlist from three
random starts and from all ones, 24 of 24 at each grade, so the new reset check holds at gate
level too.

Survivors
---------

The rows are the locked testbench's six survivors, with the changes as the trial's mutants.csv at
9.009 ns gives them. Every run of the trial passed on each of the five that survive the revision.

.. list-table::
   :header-rows: 1

   * - Mutant
     - mutants.csv change
     - Why no port shows it
     - Stand-in
   * - 8
     - symbol_nco.sv:265, the measured flag's value at the window start stuck at 1
     - Caught by the revision's dropout run at both grades
     - make core_ticks_cases, make bench_revision_bad
   * - 13
     - decoder_gate_control.sv:23, ~rst_n inverted in the decoder gate's enable
     - The gate opens one clk_hi edge late only from a power-up state in which the reset
       synchronizer's output and the enable flop start low, so the port's registers keep their
       start values through the first edge. Every run of the sign-off's mutant check starts from
       all ones, which gives the synchronizer an edge, except resets_domains, whose one random
       start does not reach that state. Once the reset has acted the gate is held open, which
       changes power alone.
     - make dropout_gates_bad, make bench_revision_bad
   * - 22
     - scan_output.sv:13, scan_mode stuck at 1 at pin A of scan output gate 10
     - The RTL ties the gate's data input low, and the flow connects it to the chain's last flop
     - make scan_out_quiet
   * - 23
     - clock_gate.sv:9, test_enable inverted at the histogram gate's SCE pin
     - The histogram gate is held open in function mode, so the branch runs as it would without
       the gate. Its gate shuts only with no valid signal at its boundary, so the extra cycles
       load idle values, such as the input stage's address, which is dropped with stage1_valid
       low.
     - make dropout_gates_bad
   * - 24
     - ingress_gate_control.sv:15, one lane's write-quiet flag stuck low
     - The ingress write gate is held open, so the write side runs as it would without the gate.
       The FIFO's storage and write pointer move only with write_enable, which needs an accepted
       event outside a discard.
     - make dropout_gates_bad
   * - 30
     - slot_mapper.sv:164, u_slot_mapper1.product_symbol never reset
     - The register is written before any output reads it
     - make mapper_proof

The sign-off replaces such a mutant only by a proof from a start of zeros, and its set-aside
rule only by its own analysis. In these runs each proof was started under a CPU limit of 20 s and
each set-aside analysis under 39 s, with the configuration's patience at 10. No proof of a
survivor printed a verdict. The set-aside analysis ran out of time for 13, 23, 24 and 30 and did
not set 22 aside. So the trial stays under 26 of 30 at both grades with survivors that reach no
port once the reset has acted, and both grades' mutant rows in signoff/pending now start with
"tool:". A release run still prints SIGNOFF FAIL on them.

ACQ_BIN_TICKS
-------------

A bin is a 64th of a slot. At 0.45 ns slots a slot is 46.08 ticks and a bin 184.32 in 2^-8
ticks, so 184, as the specification and the interface note give. The locked testbench, the own
core period bench and the throughput bench computed ``longint'(x + 0.5)``, where the cast already
rounds, and wrote 185. The specification's formula stands. The own benches were fixed in 7ca37f5,
where make core_ticks_cases and make throughput pass, and the revision fixes the locked
testbench.

Whole sign-off of the release layout
------------------------------------

In a clean checkout of abcb5e7 with build/ linked to a fresh folder, ``make -j 2 signoff
SIGNOFF_RECORD=--record`` ran as one command. It built the layout and the views of both grades,
passed the floorplan, final, route and clock checks and every own check with its bad cases, ``make
random_starts`` among them, and then ran each grade's whole sign-off without the release bars, one
after the other, recording their figures. The revision's two trials and its gate simulation runs,
four cores each, ran beside the 111 MHz run's DRC and the start of the 125 MHz run, and the
machine's memory stayed under 25 of 47 GB in use. Without the release bars the drc check runs the
kit's extra rules, 862 rules in all against 590 in a release run.

.. list-table::
   :header-rows: 1

   * - Check
     - 111 MHz
     - 125 MHz
   * - Verdict
     - SIGNOFF OPEN, 29 passed, open: mutants
     - SIGNOFF OPEN, 29 passed, open: mutants
   * - Setup, slow corner, high_rate / low_rate / scan_shift
     - +1.801 / +1.957 / +1.055 ns
     - +0.822 / +1.453 / +0.581 ns
   * - Hold, slow / fast
     - +0.359 / +0.112 ns
     - +0.359 / +0.112 ns
   * - IR drop, power
     - 0.115%, 127.4 mW
     - 0.129%, 143.6 mW
   * - DRC with the extra rules, LVS, antenna
     - 0 markers of 862 rules (3,953 s), clean, clean
     - 0 markers of 862 rules (4,100 s), clean, clean
   * - Gate simulation
     - 24 of 24
     - 24 of 24
   * - Coverage, lines and branches
     - 98.4%, 97.3%
     - 98.5%, 97.3%
   * - Mutants, all and control
     - 24 of 30 (80.0%), 20 of 20
     - 24 of 30 (80.0%), 20 of 20

The figures equal release 1.2's, as the layout is the same. The runs rewrote both grades' rows of
runs/signoff.csv with the same figures, so the committed record stands unchanged. The command took
9,099 s from the empty build to the second verdict. Excerpts:
runs/excerpts/signoff_full_111_abcb5e7.txt and signoff_full_125_abcb5e7.txt.

Timed rate change timing checks
-------------------------------

The timed rate change runs of 4d65671 were repeated with their commands and a waveform dump in
windows around each check, and the checks' flops were timed statically on the final netlist with
its parasitics at the slow corner. The repeated runs passed and their timing check reports were
byte for byte the release's.

.. list-table::
   :header-rows: 1

   * - Check
     - Runs
     - Launch
     - Capture
     - Class
   * - u_phase_histogram*.stage1_address $setup
     - 9.009 ns only, slow (15 at 6 times, 7.0 to 63.8 us) and fast (6 at 3 times)
     - hclk rising edge at u_ahb_slave.request_address
     - core_clk rising edge at the histogram input stage, from clk_hi through the switch
     - Register request crossing, hclk to core_clk (CORE CROSSINGS in the constraints)
   * - u_slot_mapper3.entry_time $setup
     - Not reported by the runs of this netlist at either period or corner
     - Not seen
     - Not seen
     - Not traced

Each histogram's input stage loads the request address in every cycle without a mapped event. A
register request changes that address on an hclk edge, so all four histograms sample it
asynchronously to core_clk. In every flagged cycle the lane's stage1_valid captures 0, and the
access is taken about four core edges later, with the address stable for over 36 ns. The clock at
each capture pin had 4.42 to 4.59 ns phases and no check lies near a rate switch, so no short core
clock pulse is involved, and static timing gives the core-to-core paths into these flops over
+5.8 ns of setup slack. At 8.0 ns the bench's hclk and clk_hi phases are fixed and keep the change
about 2 ns clear of the window.

The constraints' comment says that the held data is read only after the request toggle is
synchronized. Strictly, the histograms sample it in every idle cycle and drop it, so the comment
is loose. Loading the stage from the access address only when an access is taken would remove
these checks, but that is an RTL change and was not made.

The entry_time check came from an earlier run whose netlist and report are no longer available.
On this netlist the flop's inputs are only the lane 3 ingress FIFO's storage (tdc_clk) and read
pointer (core_clk), with +5.3 ns of crossing slack and +4.0 ns of core setup slack at 8.0 ns. In
the 8.0 ns slow run 37 bit changes came from writes into the head of an empty FIFO, 4.7 ns or more
before the capture edge, with entry_valid low after it. A check of that kind would be the ingress
FIFO crossing, but the earlier one stays untraced.

CI
--

``make ci`` through .ci/run with an empty HOME passed from a clean checkout of 4fa76b2 in 1,126 s
with nothing beside it (runs/excerpts/ci_4fa76b2.txt). The commits after it change documents only.
