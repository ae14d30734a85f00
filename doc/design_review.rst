Design Review
=============

The plan was reviewed against the requirements before design work started, by working
concrete cases through it. A second set of cases (S1 to S6) came from a later reading of the
plan. Rows L1 to L15 are faults found after the first full pass, D1 to D5 came from a
reading of the plan's dropout power revision, G1 to G5 from a reading of the plan for the
125 MHz grade, and E1 from the timed rate change simulation of release 1.2, fixed by an ECO.
Each row gives the failing case, its severity, the
fix now in the Slot Synchronizer Specification or the reason for none, and the bench run
(``+test=NAME``) or flow run that covers it. The Status column gives the outcome of that run on
the revision's full sign-off run (the testbench and gate simulation in the sign-off, the own
checks on the final layout).

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 18 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The symbol rate over whole codewords straddles any bar at exactly 100 Msymbol/s, and an
       event window from reset loses the cycles before tdc_ready rises.
     - high
     - The locked goal is the event rate alone, counted from the first cycle with every
       tdc_ready high. The bench fails on a lost codeword and prints the symbol rate as a
       project figure.
     - workload, on RTL (bench) and on both netlists (gate simulation)
     - passed
   * - R2
     - A saturated low-rate lane lags a sparse lane by about ten symbols, beyond a window sized
       for high rate, so its photons would be written into closed symbols.
     - medium
     - 16-symbol window, closure against the oldest head time of non-empty lanes, over-age
       events dropped and counted.
     - low_rate
     - passed
   * - R3
     - A saturated lane keeps both histogram SRAM ports busy, so a register access never
       gets a port.
     - medium
     - A register access takes one cycle from counting by stalling the lane's FIFO read, and
       reads through the forwarding pipeline.
     - low_rate, workload
     - passed
   * - R4
     - Fixed buffer rotation made the two modes' decoder latency windows disjoint.
     - medium
     - Detector role from the last beat leaving the ring until the writer reuses the buffer.
       Bounds and the decoder's minimum input rate in the interface.
     - latency, overrun
     - passed
   * - R5
     - Symbol, slot and half-slot reach only two of the histogram and bank bins.
     - medium
     - The mapped event carries a 6-bit slot fraction. The bank's metric sums two adjacent
       bins for bins that TDC quantization leaves empty.
     - phase_sweep
     - passed
   * - R6
     - A single reset breaks codeword framing at the decoder.
     - high
     - Padding to beat 1,890 after core_rst_n, stream restart on a codeword boundary after
       dec_rst_n, codeword tags (see S2).
     - resets_stream
     - passed
   * - R7
     - The far side of a dual-clock FIFO misses a reset while its clock is gated or stopped.
     - high
     - Reset handshake across each FIFO on the far side's always-running clock, pointer held
       until the far side has cleared (see S4).
     - resets_domains
     - passed
   * - R8
     - Scanned reset synchronizers clear their domains during shift.
     - high
     - Each reset_sync output is bypassed by its raw pin in scan_mode.
     - scan shift simulation of the final netlist (make scan_shift)
     - passed
   * - R9
     - scan_shift left the clock switch flops unclocked.
     - high
     - clk_hi, clk_lo, tdc_clk and hclk are defined in scan_shift, select paths bounded.
     - sdc and slack checks of the sign-off in scan_shift
     - passed
   * - R10
     - The register port could wait forever on a stopped clock.
     - medium
     - Accesses open gates, rate control and clock presence in the hclk domain, refusal of an
       absent clock, 64-cycle bound with ERROR.
     - dropout, clocks, registers
     - passed
   * - R11
     - Core clock insertion from a south pin through the mux chain exceeds 3.0 ns at slow.
     - high
     - Clock pins at the east end of the south group, muxes and root gates beside them,
       spines to the branches. Measured at every corner, held at slow.
     - clock report on the final layout (make clock_report)
     - passed, insertion 2.672 ns (clk_hi), core_clk skew 0.390 ns of 0.6 (run 09)
   * - R12
     - The stage budget assumed ideal clocks.
     - medium
     - RTL pipelined for 6.8 ns a stage. No SRAM clock pin later than its capture register.
     - slack checks of the sign-off, clock report paths between branches
     - passed
   * - R13
     - The bank region was crowded while the ring channels were sparse.
     - medium
     - Histogram macros in the ring channels, bank in the west and centre, density per region
       reported by the floorplan check.
     - floorplan check on the placed and final layouts
     - passed
   * - R14
     - The locked setup uncertainty was above 3% of the period.
     - medium
     - The limits give 0.27027 ns.
     - sdc check of the sign-off
     - passed
   * - R15
     - The cell ceiling is twice the estimate.
     - none
     - Not changed. The ceiling guards against a runaway netlist. The size is held by the
       sizing rule for HYPOTHESES.
     - first synthesis, sizing run record
     - recorded
   * - S1
     - The NCO counted core cycles, so it lost TDC time at every rate switch and drifted by
       the crystal difference during a dropout.
     - high
     - TDC time crosses to the always-on branch in Gray code. The NCO advances by elapsed TDC
       time.
     - rate_switch, dropout
     - passed
   * - S2
     - After core_rst_n with two codewords outstanding, the second codeword's extrinsics were
       applied to the next codeword.
     - high
     - Codeword tags on the symbol and extrinsic ports, a tag table on the clk_hi side cleared
       by either reset.
     - resets_stream
     - passed
   * - S3
     - Acquisition found the phase within a slot but not the symbol or codeword boundary.
     - high
     - Slot counters over the dwell, whole-slot steps by NCO_ADJUST, codeword alignment by
       FRAME_SLIP, driven by software.
     - phase_sweep, registers
     - passed
   * - S4
     - An asynchronous clear of a FIFO's far side corrupts running logic there, and
       core_rst_n cleared tdc_ready in mid-cycle.
     - high
     - The far side clears synchronously on its own clock after a synchronized request, and
       the near side holds its pointer until then.
     - resets_domains
     - passed
   * - S5
     - Events frozen by dropout gating were counted again during a register access, and FIFO
       entries from before a long dropout were mapped as new.
     - medium
     - Discard on the tdc side first, then drain the FIFOs and pipelines, and close the gates
       only with every valid between branches low.
     - dropout
     - passed
   * - S6
     - A symbol could close while an empty lane still had an event in flight for it.
     - medium
     - For an empty lane the safe time is TDC time less WINDOW_GUARD, which covers the front
       end's latency and the crossing.
     - low_rate, workload
     - passed
   * - L1
     - hresetn cleared the bus phase and ready registers directly, so their release was an
       asynchronous crossing that no synchronizer covered.
     - medium
     - hresetn is released synchronously to hclk, as AHB-Lite has it, and is timed as an hclk
       input with the bus's 8 ns budget, so the release has recovery and removal checks.
     - crossings and slack checks of the sign-off, resets_domains
     - passed
   * - L2
     - The scan output buffers had brackets in their cell names, which extraction wrote
       escaped, so 32 nets had no parasitics and power and IR could not run.
     - medium
     - The buffers take plain names.
     - parasitics, power and ir checks of the sign-off
     - passed
   * - L3
     - Idle standard-cell power in a dropout is 42% of full load, against 15%. FIFO storage,
       the register file and the always-on clock trees keep their clocks.
     - medium
     - Revision 2 stops every register outside the NCO, the dropout and rate control, the
       register request path, the port-side flags and the switch chains behind nine root gates
       beside the clock pins, one level deep. About 1,200 flops keep a clock in a dropout.
     - make power_ratio on the final layout
     - passed, 9.6%
   * - L4
     - An event presented about 7 us after its time on an empty lane holds back symbol closure
       and restarts the window, so other lanes' events can be judged late and a codeword
       dropped.
     - low
     - None. A front end this late is outside the specification, which counts such events as
       late. The rate_switch run allows for the drops.
     - rate_switch
     - open
   * - L5
     - scan_en reaches about 19,000 scan flops through a buffer tree of about 11.7 ns, and its
       change between shift and capture is timed in no mode.
     - low
     - scan_shift holds scan_mode alone, and scan_en is a scan_clk input with the 16 ns port
       budget (revision 2, case D5). The layout builds a tree of its own for scan_en, and the
       capture paths between the functional domains meet setup and hold on scan_clk.
     - slack check of the sign-off in scan_shift, paths from scan_en to every SCE and test
       enable pin
     - passed
   * - L6
     - After core_rst_n asserted, tdc_ready and dec_extrinsic_ready stayed high for two or three
       cycles until the reset request had crossed, so a port took transfers while the core was
       in reset. dec_rst_n alone also cleared EXT_DROPPED, a core register, and lost the count
       of a word taken in the cycle before it.
     - medium
     - core_rst_n clears both readies at once through a reset synchronizer on the port's clock.
       The clk_hi halves of the extrinsic counts and the port's valid and ready capture are
       cleared by core_rst_n alone.
     - resets_stream, resets_domains, dropout (first transfer and reset checks)
     - passed
   * - L7
     - hresetn alone cleared the register request toggle, which the core took for a new request
       and repeated the last access (NCO_ADJUST applied twice).
     - medium
     - The toggle is cleared only while both hresetn and core_rst_n are asserted.
     - dropout (D3)
     - passed
   * - L8
     - At a rate switch the NCO moved its base by 16 old periods' worth of the difference of the
       periods, which keeps the symbol in progress only if the base trails by exactly 16. The
       clock's stop leaves it further behind and the old grid's advances went on for two cycles,
       so the new grid kept a symbol up to five away, and a few events just after the switch fell
       into closed symbols (RING_LATE 3 in the 125 MHz grade's rate-switch run).
     - medium
     - The NCO settles its base on the old grid behind the switch time, moves it by the whole old
       periods that it then trails, and changes period and reciprocal with the moved base; the
       mappers wait until then, and the ring's closure goes on.
     - make throughput (rate_switch over three seeds at each grade's clocks, with full and with
       empty FIFOs, the kept symbol read against the NCO's switch time), its bad cases with the
       move of 16 periods and with the mappers free through the move, and rate_switch of the
       testbench
     - passed in make throughput and its bad cases, and the testbench's rate_switch, in the
       release run (runs/15)
   * - L9
     - From random state at power-up, a reset synchronizer that starts low gives the registers
       behind the decoder gate no reset edge, and the gate's enable flop opens the gate only at
       the second clock edge, so dec_symbol_valid kept a random 1 through the first edge while
       dec_rst_n was low (the sign-off's mutant check, resets_domains with random state).
     - low
     - The decoder gate's enable is ORed with its domain's reset.
     - resets_domains with random state, on the RTL as the mutant check reads it and in the
       sign-off's gate simulation from random starts
     - passed: the mutant check's runs with no mutant on and the gate simulation from random
       starts at 111 MHz in the release run (runs/15)
   * - L10
     - At clk_hi 8.0 ns the core period of a dropout free run started at the nominal 9.009 ns
       value, 12.6% long, until the first full measurement 4,096 cycles after a core reset or a
       switch to high rate. A tdc_rst_n held 6 us or more in that time left the estimate over
       80 periods ahead of TDC time, and the NCO anchored anew and renumbered its symbols.
     - high
     - 256 cycles into each measurement the measured advance replaces the period in use when the
       two differ by 64 quarter ticks or more, and each clock keeps its last measured period
       across rate changes.
     - make core_ticks (100 ns and 20 us tdc_rst_n after a core reset and after a switch to high
       rate, at 8.0 and 9.009 ns), and its bad case with the nominal period alone
     - passed: every photon of the following codewords in its slot (runs/16); the bad case
       re-anchors in all three cases
   * - L11
     - From random state, the acquisition bank's clock gate, the one branch gate shut in reset,
       gave the bank no clock edge while a core reset synchronizer that starts low gave it no
       reset edge, so a random apply_valid pushed the NCO's base by about 1,184 ticks a cycle and
       the anchor checks of resets_domains failed from 2 of 80 random starts.
     - low
     - The acquisition gate's enable is ORed with the core reset, as the decoder gate's is (L9).
     - resets_domains from random starts 1 to 80 on the RTL as the mutant check reads it, at
       8.0 and 9.009 ns
     - passed: 80 of 80 at both periods, against 78 of 80 before (runs/16)
   * - L12
     - The timed rate-change runs took the sign-off's parasitics where a full sign-off run had left
       them in the build, so a new layout was simulated with an earlier layout's wires, which gave
       14,552 timing check violations and a codeword off the model at the slow corner.
     - medium
     - The SDF of each corner is written from the views' extraction of the final layout at that
       interconnect corner.
     - make rate_change_timed
     - passed at both corners on the layout of c143906 (runs/16)
   * - L13
     - A free run that started before the NCO had measured the core clock ran on a built-in
       9.009 ns period. At 8.0 ns a 20 us tdc reset in a dropout then ended 280 periods ahead,
       the NCO anchored anew and 3,365 of 3,780 symbols lost their photons.
     - high
     - CORE_TICKS_HI and CORE_TICKS_LO hold each clock's nominal period, written at bring-up, and
       the NCO counts on them until it has measured that clock.
     - make core_ticks_cases (restart_held, unmeasured_high_held, restart_unwritten)
     - passed on the RTL (runs/17)
   * - L14
     - A rate switch made during a free run took its switch time from the TDC time, which stands
       still from the tdc reset on, so the NCO kept the symbol before the one in progress and
       every later symbol sat off the grid by up to 3.4 symbols.
     - medium
     - In a free run the switch time is the NCO's time estimate.
     - make core_ticks_cases (free_run_switch_2000, free_run_switch_held, seeded_rebase_14)
     - passed on the RTL (runs/17)
   * - L15
     - The tree stage judged each SRAM's clock lead from placement estimates, which were 0.26 ns
       off on the path to ring SRAM 2's capture register, so that SRAM was clocked 0.013 ns after
       it once routed. Moving a short SRAM one tap up its tree without a limit then took ring
       SRAM 1 0.415 ns ahead and core_clk's skew to 0.618 ns.
     - medium
     - The tree stage measures every SRAM's lead on global routes at both corners in both rate
       modes, and moves a short one up its tree only while its clock's skew stays 0.2 ns inside
       the limit.
     - make clock_report
     - passed on the layout of 8c3ff34 (runs/17)
   * - D1
     - With tdc_valid capture behind the ingress write gate, an event captured in the last
       cycle before the gate shuts holds tdc_valid high, and the discard counter counts every
       cycle.
     - low
     - tdc_valid and tdc_ready are captured on the always-on tdc_clk part, and only the data
       register stops. DISCARD_COUNT equals the events taken in the discard.
     - dropout (entry with an event offered in the last cycle, DISCARD_COUNT against the events
       offered)
     - passed
   * - D2
     - The detector gate can shut in a gap of the extrinsic stream, later words fill the FIFO,
       dec_extrinsic_ready falls, and the decoder gate never shuts while the decoder stalls.
     - medium
     - In a dropout the clk_hi side drops every word before the FIFO from its always-on part,
       so ready stays high and the FIFO empties, and the decoder gate shuts.
     - dropout (entry in mid-codeword of the return, ready never low, EXT_DROPPED, no edge at
       the decoder gate), dropout_gates
     - passed
   * - D3
     - The register file was placed in both the hclk and the core_clk domains, so hresetn alone
       might clear settings or open a gate.
     - medium
     - Storage is on core_clk under core_rst_n. hresetn clears only the AHB-Lite slave and the
       hclk registers and opens no gate.
     - dropout (hresetn alone, a write in the first hclk cycle after it, settings read back)
     - passed
   * - D4
     - tdc_rst_n alone in a dropout restarts the TDC time count that the NCO follows, so the
       NCO loses its anchor and the loop must reacquire.
     - medium
     - While TDC time is invalid in a dropout the NCO runs on its measured rate in core cycles,
       and re-bases on TDC time once it is valid again, keeping its symbol count.
     - dropout (tdc_rst_n alone at the minimum length, then traffic against the model)
     - passed
   * - D5
     - A case value on scan_en in scan_shift removes every arc from the port, so neither its
       tree nor capture can be timed.
     - medium
     - scan_shift holds scan_mode alone (L5).
     - slack check of the sign-off in scan_shift at the slow and fast corners
     - passed
   * - G1
     - Crossings bounded by the destination clock's period give a Gray pointer into tdc_clk 10 ns
       while it steps every 8.0 ns, and in low_rate 25 ns to pointers that step every 10 and
       8.0 ns. One source of constraints would also loosen the 111 MHz sign-off.
     - high
     - Each crossing takes one period of the faster of its two clocks, and a reset or scan port
       the fastest clock that it reaches. The clk_hi period is a parameter of the one source, and
       every 9.009 ns bound becomes 8.0 ns.
     - make sdc_bounds (every bound at both periods, the 9.009 ns list equal to the released
       one), both grades' sdc and exceptions checks
     - passed: make sdc_bounds, and the sdc and exceptions checks of both grades in the release
       run (runs/13)
   * - G2
     - A grade at one symbol a core cycle has no rate margin, so with clk_hi slow against TDC
       time every event lands in RING_LATE within about a millisecond.
     - high
     - The grade is rated for 0.45 ns slots, 9.0 ns symbols and 111.1 Msymbol/s, with the core
       clock 12.5% faster than the symbol rate.
     - make throughput (0.45 ns slots, every lane at full rate, clk_hi 100 ppm slow, 6 and 30
       codewords), and its bad case at 9.009 ns
     - passed: 111.108 and 111.111 Msymbol/s, RING_LATE 0, no codeword lost; the bad case at
       9.009 ns fell into RING_LATE
   * - G3
     - A two-cycle ring read that bars reading an SRAM in consecutive cycles halves the stream's
       and the detector's read rate, since a codeword's words lie in order in one SRAM.
     - high
     - Consecutive words alternate between the two SRAMs of a pair, the detector reads each word
       once for both of its symbols, and an assertion in the RTL holds each SRAM idle in the cycle
       after a read.
     - the locked testbench at both periods and make throughput with the assertion active, and
       the assertion's bad case
     - passed at 9.009 ns and, under the testbench revision that marks an open window's held
       photons unsure, at 8.0 ns (all twelve runs, runs/16), and in make ring_read and make
       throughput
   * - G4
     - The useful skew that the read needs is larger than 0.3 ns, and the tree builder meets a
       lead on a pin by delaying every other branch.
     - medium
     - A delay stage on the read registers' own leaf nets after the tree, judged on trial trees
       for skew and insertion, with the two-cycle read as the fallback.
     - make cts_trial and make clock_report on the trial trees (runs/12)
     - no trial met the read within 0.6 ns of skew and 3.0 ns of insertion, so the two-cycle read
       was taken
   * - G5
     - Interface bounds that follow from the symbol period kept their release 1.0 values, so a
       decoder built to them loses extrinsic codewords at the grade.
     - medium
     - The interface note gives the grade its own rows for the longest turnaround, the lowest
       decoder input rate and the shortest clock stop at a rate switch.
     - make throughput (decoder_bounds at the grade's bounds, rate_switch over three seeds)
     - passed: turnaround 18.79 us, input rate held at one beat per 18.0 ns, shortest stop
       24.77 ns
   * - E1
     - Each histogram input stage loaded stage1_address from the held register bus in every
       core_clk cycle without an event, outside a synchronized request, and dropped the value. The
       sampled address is never used, so no result was wrong, but the flops capture the bus outside
       the qualified crossing that the crossing list claims. The timed rate change simulation
       flagged them as setup checks at u_phase_histogram*.stage1_address (runs/18, Timed rate
       change timing checks).
     - low
     - The input stage loads the bus only in the cycle that takes an access and holds its address
       otherwise (eco/histogram_address.patch), applied by a metal-only change on the routed
       database of release 1.2.
     - make request_survey (every flop behind the request bus with its qualifier, on the released
       RTL and with the change), make histogram_address and its bad case histogram_address_bad,
       the ECO's sign-off configurations at both grades, and the ECO's run (runs/19)
     - the survey lists the 32 stage1_address flops of 1,088 behind the bus on the released RTL and
       none with the change; the assertion held in the workload run with the change over 2,018
       cycles without an event or access in each histogram and failed on the released RTL; the
       timed rate change runs on the changed layout show no timing check at the input stages; the
       whole sign-off of the changed layout ended SIGNOFF OPEN at both grades, open on the mutant
       rows and on 22 neighbouring nets that the router moved beside the change
