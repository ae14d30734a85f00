Slot Synchronizer Specification
===============================

``slot_sync`` sits between the time-to-digital front end of the optical receiver and its
SCPPM decoder. It maps photon events from four lanes onto PPM symbols and slots, keeps the last
three codewords in a symbol ring, streams them to the decoder, and closes a symbol-timing loop
from the decoder's extrinsics. It is built in IHP SG13G2 as one flat level with ten kit SRAMs.
Ports, registers and protocols are in the Slot Synchronizer Interface.

Time base
---------

All event arithmetic is in ticks of 1/1024 tdc_clk period (9.765625 ps). An event's time is
E = {coarse, fine}, 28 bits, modulo 2^28 (2.62 ms). At the nominal rates a symbol (16 data and
4 guard slots) lasts exactly 1,024 ticks (10 ns, 0.5 ns slots) in high-rate mode and 4,096
ticks (40 ns, 2 ns slots) in low-rate mode.

TDC time
~~~~~~~~

The ingress keeps ``tdc_now``, an 18-bit count of tdc_clk cycles. After tdc_rst_n it waits
for the first accepted event on any lane, loads that event's coarse time plus one, and from
then counts up once a cycle. An accepted event counts even while the lane discards it in a
dropout. The coarse times are taken from the port by registers of the count's own, on the
always-on tdc_clk branch, because the lanes' data registers stop in a dropout.

The first event taken can be old, since a lane holds its event while tdc_ready is low through
the reset handshake (20 to 26 cycles after a 100 ns tdc_rst_n) and a fresh event may be up to 8
cycles late. The count therefore follows the freshest event. In the cycle after an event is
taken, its lead is its coarse time less the count, and the largest positive lead over the lanes
(saturated at 255) is owed to the count. For 8 cycles after the load, the latency bound, the
count takes what is owed at once. After that it takes one extra cycle a cycle until nothing is owed, so that it
moves forward by two in those cycles and never back. A flag ``tdc_time_valid`` rises the cycle
after these 8 cycles. The count crosses to the always-on core branch in Gray code through
two-flop synchronizers. The core uses it only once the synchronized flag is high, which is at
least two core cycles after the last multi-bit step of the settling cycles. A step of two
changes two Gray bits, one of them bit 0, so a sample taken across it reads within one of a
true value. The core's copy, ``now``, lags true TDC time by the crossing (one tdc_clk and two
or three core cycles).

Once a lane has taken an event with a latency of at most 8, later leads total at most that
latency. A move while TDC time is valid leaves the NCO's core-period measurement alone, since that
counts tdc_clk cycles of its own (see NCO), and the NCO's base trails by the move until its
advances, one a core cycle, have caught up. A move of more than about 45 cycles after TDC time is
valid makes the NCO anchor anew. Events older than the count's new value, which are those held
through the reset, may be counted late at the mapper or in RING_LATE.

The NCO runs from this count and not from core cycles, so neither a rate switch, which stops
the core clock for up to 92 ns, nor a dropout, nor a difference between the clk_hi and tdc_clk
crystals moves it against the photons. The one exception is a reset of the tdc side inside a
dropout (see NCO).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - clk_hi
     - 9.009 ns
     - decoder interface always, core in high-rate mode
   * - clk_lo
     - 25.0 ns
     - core in low-rate mode
   * - core_clk
     - its master's
     - generated on the glitch-free mux output, clk_hi or clk_lo
   * - tdc_clk
     - 10.0 ns
     - write side of the ingress FIFOs, TDC time
   * - hclk
     - 20.0 ns
     - AHB-Lite slave, hclk registers, clock presence
   * - scan_clk
     - 40.0 ns
     - every scan flop in shift and capture

The functional clocks are mutually asynchronous. The modes are ``high_rate`` (core on
clk_hi), ``low_rate`` (core on clk_lo) and ``scan_shift`` (scan_mode at 1, with scan_en timed
as a scan_clk input).

Clock structure
~~~~~~~~~~~~~~~

The core clock path is: clk_hi and clk_lo into the glitch-free mux ``u_clock_switch``, its
output into the test mux ``u_core_test_mux`` (scan_clk when scan_mode is 1), then seven root
clock gates and the always-on branch. tdc_clk, clk_hi for the decoder interface and hclk each
pass their own test mux (``u_tdc_test_mux``, ``u_dec_test_mux``, ``u_hclk_test_mux``). The
tdc_clk and clk_hi roots have one gate each. Every gate sits right after its root, so there is
no second level of gating and every branch of a clock has the same insertion depth.

.. list-table::
   :header-rows: 1
   :widths: 10 20 40 30

   * - Clock
     - Gate
     - Contents
     - Shut
   * - core_clk
     - none
     - NCO (base, symbol count, prior mapping, free run), TDC time core copy, dropout and rate
       control with the CONTROL dropout bit, register request and acknowledge path, reset
       handshakes and discard acknowledges of every FIFO's core side
     - never
   * - core_clk
     - u_gate_ingress
     - ingress FIFO read sides, slot mappers, the NCO's base copies for the mappers
     - in a dropout, except for an ingress access or an ingress FIFO reset handshake
   * - core_clk
     - u_gate_ring
     - symbol ring, ring SRAMs, symbol FIFO write side
     - in a dropout once the stream has drained, except for a ring access or a symbol FIFO
       reset handshake
   * - core_clk
     - u_gate_histogram
     - four histogram units and their SRAMs
     - in a dropout, except for a histogram access
   * - core_clk
     - u_gate_acquisition
     - acquisition bank, slot counters
     - whenever no dwell or search runs and no acquisition access is pending
   * - core_clk
     - u_gate_detector
     - error detector, extrinsic FIFO read side
     - in a dropout, except for an extrinsic FIFO reset handshake
   * - core_clk
     - u_gate_loop
     - loop filter, the NCO's period correction
     - in a dropout, except from a rate change to the end of its flywheel
   * - core_clk
     - u_gate_registers
     - register file storage, the NCO capture registers, EXT_DROPPED and EXT_LENGTH_ERRORS
       with their synchronizers
     - in a dropout, except while a register access is seen or runs, and during a core reset
   * - tdc_clk
     - none
     - reset synchronizer, TDC time count and cycle count, per lane the tdc_valid capture flop,
       discard flags and counter, tdc_ready and the reset handshake
     - never
   * - tdc_clk
     - u_gate_ingress_write
     - tdc_data capture registers, FIFO storage, write pointers and read pointer synchronizers
       of all four lanes
     - once every lane discards, holds only flagged events in its input register, sees its
       FIFO empty and has no reset handshake running
   * - clk_hi
     - none
     - extrinsic capture of valid, ready and last, dec_extrinsic_ready, codeword position,
       drop and length error counts, both reset handshakes
     - never
   * - clk_hi
     - u_gate_decoder
     - symbol FIFO read side, tag counter and table, symbol port registers and skid, extrinsic
       data and tag registers, extrinsic FIFO storage and write side
     - once the core has closed its stream, every symbol beat has left the port, the extrinsic
       FIFO is empty and no reset handshake runs
   * - hclk
     - none
     - AHB-Lite slave and hclk registers
     - never

Each gate is a kit integrated clock gate (sg13g2_slgcp_1) behind the ``clock_gate`` wrapper,
with scan_en on its test enable. The enable of each gate is a flop on the always-on part of its
own clock, so the gate's enable path has most of a period. The core enables are
``ingress_gate_enable``, ``ring_gate_enable``, ``histogram_gate_enable``,
``acquisition_gate_enable``, ``detector_gate_enable``, ``loop_gate_enable`` and
``registers_gate_enable`` in ``u_branch_control``. The others are
``u_ingress_gate_control.ingress_write_gate_enable`` and
``u_decoder_gate_control.decoder_gate_enable``. Core gate enables stay high for 4 core cycles
after their last reason ends, so that a pipeline in the branch finishes. Every enable is set by
its domain's reset and stays high while a reset handshake of a FIFO with a side in its branch
runs, so that the handshakes complete with the clock running. The acquisition enable flop is the
exception and is cleared by the reset, since the bank runs only for an acquisition. hresetn opens
no gate. The decoder and acquisition gates' enables are also ORed with their domain's reset, so
that each gate is open from the first clock edge of a reset even before its enable flop has seen
the reset. In a simulation from random state, a reset synchronizer that starts low gives its
asynchronous reset no edge. The decoder port's valid, behind its gate, otherwise kept a random 1
until the enable flop opened the gate at the second edge, and the acquisition bank, whose gate
stayed shut, kept a random result that moved the NCO's base every cycle. The sign-off's mutant
check ran the testbench's resets_domains run from such states and saw both.

A register in a shut branch holds its value. Every gate therefore shuts only when no valid
signal crosses its boundary, and a port that such a register drives holds too, which is why the
decoder gate waits for dec_symbol_valid to be low.

With HYPOTHESES at 5, synthesis of commit 9a0c55c puts 1,209 flops on always-on clocks: 737 on
core_clk (535 of them in the NCO), 179 on tdc_clk, 101 on clk_hi, 176 on hclk and 16 in
the glitch-free mux's chains and dividers. The gated branches hold the other 17,861.

Glitch-free mux
~~~~~~~~~~~~~~~

``clock_switch`` has one enable chain for each clock: a select synchronizer of two flops on the
falling edge of its own clock, qualified by the other chain's enable, then a kit clock gate on
the clock. The two gated clocks are combined by a kit OR cell. A chain enables its clock only
after the other chain's enable has been seen low through its synchronizer, so the output
never carries a runt pulse. Both chains are reset by core_rst_n, each through a reset
synchronizer on its own clock, to clk_hi selected. The chain flops are not scanned.

The switch also divides clk_hi and clk_lo by 16 in small counters, whose top bits cross to
hclk. A clock counts as present while its divided toggle has changed within the last 64 hclk
cycles.

Rate switch
~~~~~~~~~~~

A write to RATE in the hclk domain asks for a switch. If the requested clock is absent, the
request is refused. Otherwise the select crosses to both chains. The old chain stops its clock
at its second falling edge after it sees the select, and the new chain starts its clock at its
second falling edge after it sees the old enable low. The core clock is thus stopped for
between 26 ns (low to high) and 92 ns (high to low) at 111 MHz, and from 24.5 ns at 8.0 ns.
``make rate_change`` measures the stops under traffic at both clk_hi periods, on the RTL and the
final netlist and with the delays of each corner. At 8.0 ns the shortest stop to clk_hi was
27.709 ns on the RTL, and 25.731 ns with the slow corner's delays and 26.712 ns with the fast
corner's on the layout of 8c3ff34.

Across a switch the NCO keeps the symbol in progress at the switch time, with its number and
its start, and the symbols after it follow at the new period. The switch time T_s is the TDC
time of the first core cycle in which the core takes the new rate; events before it are mapped at
the old rate (see Slot mapper). From that cycle the NCO keeps the old period, its thresholds and
the old reciprocal, takes its lead from T_s in place of the current time, and advances the base
on the old grid, one symbol a cycle, until it trails T_s by less than 16 old periods with no
advance in flight. That takes one cycle for each old period that the clock's stop added. The
base then trails T_s by k whole old periods and a part of one, k being 15 (14 if loop steps had
moved the base ahead), so the symbol in progress at T_s is S + k and starts at B + k old periods.
B moves by k times the difference of PERIOD_LO and PERIOD_HI (46,080 ticks for k = 15 at their
reset values), earlier from high to low and later from low to high, with S and Q unchanged. The
grid's period and the reciprocal take the new rate's registers in the cycle in which the moved
base appears, three cycles after the move is decided; NCO_PERIOD shows the new rate's period from
the cycle after the rate change. Until then the mappers take no event from their
FIFOs, since an event after T_s belongs to the new grid. The ring's safe time goes on being
mapped: before T_s with the old rate's copy, after it on the old grid, which from low to high lies
behind the new grid. From high to low it lies ahead, but the window trails T_s by the guard and
the closure delay, more than it can close at one symbol a cycle before the move ends. Without
the move, a switch to high rate would leave the base 64 high-rate symbols behind, and every
current event would fall outside the mapper's range for about 4 us. The loop's
period correction is scaled by the ratio of the periods (shifted left by two from high to low,
saturating at its limits, and right by two from low to high). The core takes the rate one cycle
after its synchronizer, and the loop branch opens in that cycle, so that the correction is
scaled even in a dropout. Loop updates are ignored from the first core cycle after the switch
until 64 core cycles later. Events wait in the FIFOs while the clock is stopped, so none
is lost.

A switch ends when the NCO's grid has settled on the new rate, in the first cycle with the moved
base and the new period in place (at once if the NCO has no base). The NCO then sets its grid
flag to that rate, and the flag crosses to hclk through a two-flop synchronizer. CLOCK_STATUS bit 4
stays high, and a later RATE value waits in its register, until both chains have changed and the
flag matches the select. The core takes a new rate from its synchronizer only while the flag
matches the rate that it has. Each switch therefore starts from the grid that the one before it
left, since a rate change during a rebase would restart it on the grid held at the old period.
The core's own hold matters after an hresetn, which clears RATE at once. A switch to low rate
under traffic ends 480 to 560 ns after the RATE write at both clk_hi periods.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-flop
``reset_sync`` in its domain. hresetn is the exception in part: the AHB-Lite protocol has the
bus's reset controller release it synchronously to hclk, so it is timed as an hclk input with the
bus's budget, and besides its reset_sync it clears the bus phase and ready registers directly.
HREADYOUT is therefore high throughout reset, as the protocol asks, and an address phase in the
first hclk cycle after release is held until the synchronized logic takes it. In scan_mode each reset_sync output is replaced by its raw reset
pin through a kit mux, so that shifting never resets a domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect alone
   * - core_rst_n
     - core_clk, both chains of the clock switch
     - Clears the core. The core side of each FIFO clears. tdc_ready and dec_extrinsic_ready
       fall at once, and the tdc side of each ingress FIFO and the clk_hi side of each decoder
       FIFO clear through the handshake below. The decoder port completes any codeword in
       flight with padding beats. The clock switch returns to clk_hi. hclk registers are kept,
       and so is DISCARD_COUNT, which counts on the tdc side. The register file's acknowledge
       toggle and read data are kept too, so the hclk side never takes the reset for an answer.
   * - tdc_rst_n
     - tdc_clk side of the ingress FIFOs, TDC time
     - Clears the tdc side, DISCARD_COUNT included. The core side of each ingress FIFO clears
       through the handshake. TDC time becomes invalid until 8 cycles after the next event.
       Outside a dropout the NCO then anchors
       anew. Inside one it runs on in core cycles and keeps its symbol count (see NCO).
   * - dec_rst_n
     - clk_hi side of the decoder FIFOs, tag counter
     - Clears the decoder side. The core side of both decoder FIFOs clears through the
       handshake. A codeword that the stream reader had started is abandoned, and streaming
       resumes with the next complete codeword at its first beat. EXT_DROPPED and
       EXT_LENGTH_ERRORS are core registers and keep their counts, although their counters
       run on clk_hi.
   * - hresetn
     - AHB-Lite slave, hclk registers
     - Clears RATE to high rate, which switches the core back to clk_hi. A core-domain access
       in flight is abandoned, and its late acknowledge is ignored. The register file storage
       is kept, and no clock gate opens. The request toggle to the core holds its value, so the
       core never takes the reset for a new request.

Crossing reset handshake
~~~~~~~~~~~~~~~~~~~~~~~~

A dual-clock FIFO never clears a side asynchronously from the other side's reset, because that
side's logic may be running. Instead:

1. The reset side's own reset clears its logic asynchronously, except the register that
   carries its pointer across, which holds its value.
2. A reset request crosses to the far side through a two-flop synchronizer clocked by the far
   side's always-running clock (the always-on core branch for the core side).
3. On the request the far side blocks its handshake (valid or ready low) at a clock edge, and
   clears its pointers and pointer synchronizers synchronously. The gate of the branch that
   holds them opens while the request is seen, so they clear even in a dropout. It then
   returns a reset-done flag through a synchronizer.
4. When reset-done arrives and the reset side's own reset has been released, the reset side
   clears its pointer register, and both sides restart from empty.

A far side whose clock is stopped (core clock during a switch) takes the request when its clock
runs again. Until then the reset side's pointer holds, so the far side sees a consistent FIFO
and delivers at most entries that were accepted before the reset. No port accepts a transfer
between the reset's assertion and the end of the handshake. The ready of a port whose far side
is the core (tdc_ready, dec_extrinsic_ready) is therefore also cleared asynchronously by
core_rst_n, through a reset synchronizer on the port's clock (``u_tdc_core_reset_sync``,
``u_dec_core_reset_sync``), since the request of step 2 would reach it only two or three
cycles later. The same synchronizer clears the clk_hi halves of the core's extrinsic counts.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must be held low for at least 100 ns (four clk_lo periods). Assertion is
asynchronous, so the length only needs to cover the reset synchronizer of the slowest clock
that the reset drives. The handshake above stretches the request internally, so a reset of
that length clears the far side of every crossing even when the far clock is stopped for a
rate switch. The testbench applies each reset at exactly 100 ns.

Ingress
-------

``event_fifo``, one a lane, holds 16 entries of 32 bits in flops with Gray pointers. The input
register captures tdc_valid, tdc_data and the transfer condition. tdc_ready comes from a flop
and is high when at least three entries are free, so that the two events already in the input
pipeline always find room.

During a dropout, the tdc side takes every event and discards it, counting it per lane in a
16-bit saturating counter (DISCARD_COUNT). The counter changes only during a dropout, so the
core reads it as a static value outside one.

The core side offers its head entry with a valid flag, and its head coarse time to the ring's
closure logic.

Slot mapper
-----------

``slot_mapper`` maps one event a cycle. With pixel p, lane n and NCO base time B (integer
part B_int, 28 bits) and base symbol S:

1. ctime = (E + PIXEL_OFFSET[n][p]) mod 2^28.
2. d = (ctime - B_int) mod 2^28, read as a signed 28-bit number. If d is below -65,536 ticks
   (64 high-rate or 16 low-rate symbols before the base), the event is dropped as late. If d is
   196,608 or more, it is dropped as out of range.
3. product = d * R (signed), where R is RECIP_HI or RECIP_LO for the mode in use (18 bits).
   The symbol offset is k = floor(product / 2^26). If k is below -64 or above 63, the event is
   dropped as out of range. Both drops count in LATE_COUNT of the lane.
4. The symbol number is (S + k) mod 2^16.
5. f = product[25:10] (two's complement, so that it is the position after the floor) is the
   16-bit position within the symbol, and t = f * 20 (21 bits).
   The slot is t[20:16] (0 to 19) and the slot fraction is t[15:10] (6 bits, 1/64 slot). The
   top bit of the fraction is the half-slot, 1 for the late half.

Events sent before a rate switch belong to symbols of the old rate. At the switch the NCO
keeps a copy of its base time, base symbol and reciprocal, with the switch time T_s in tdc_clk
cycles (see Rate switch), for 1,024 core cycles. An event whose raw time E, before its pixel
offset, is below T_s x 1,024 ticks (as a signed difference modulo 2^28) is mapped with that
copy, and so is a ring safe time below T_s, so the FIFO backlog of a saturated low-rate lane (up to about
500 ns old) lands in the symbols that are still open for it. The copy exists only if the NCO
had anchored before the switch. After core_rst_n with RATE at 1 the switch back to clk_lo can
come before the anchor, and events taken then map on the low-rate grid of the new anchor.
The mapper computes the product
of d + 65,536 and R, and subtracts 65,536 R, so that its multiplier stays unsigned.

B_int and S are registered copies taken from the NCO in the same cycle as the event enters
the mapper. The mapper has five stages. At the nominal periods with the loop off, R is exact
(2^16 or 2^14), and the NCO's advance by one period and one symbol leaves every event's symbol
and slot unchanged, so the mapping is a fixed function of the event time and the NCO's
anchor. Slots 16 to 19 are guard slots. Their events reach the histograms, the bank and the
slot counters, and the ring ignores them.

NCO
---

``symbol_nco`` holds the base time B (28 integer and 16 fraction bits of ticks), the base
symbol S (16 bits), the codeword position Q of S (0 to 3,779) and the loop's period
correction P_adj (signed, 40 bits, in 2^-32 ticks). The period in use is P = PERIOD_HI or
PERIOD_LO plus the whole 2^-16 ticks of P_adj (P_adj >>> 16). The 16 bits below hold the
integral steps, which are far smaller than 2^-16 ticks at every stable KI.

* Anchor. When the synchronized tdc_time_valid first rises, or when abs(now - B_int) exceeds 64
  periods, B_int is set to (now * 1024 - 16 * P_int) with its low 12 bits cleared, its fraction
  to 0, S to 0 and Q to 0. The anchor is thus on a 4,096-tick grid.
* Advance. In each core cycle with valid TDC time, if now * 1024 - B_int (signed) is at least
  16 periods, B advances by P, S by 1 and Q by 1 modulo 3,780. There is at most one advance a
  cycle, which keeps up because a symbol lasts longer than a core cycle in both modes.
* Phase update. In one cycle, B takes the sum of the advance, the loop's phase step and any
  NCO_ADJUST or acquisition result, and P_adj takes the loop's period step. The register is
  copied once for each mapper.
* FRAME_SLIP adds its value to Q modulo 3,780.
* Free run. When the synchronized tdc_time_valid falls while the dropout sequence runs and B is
  valid, a tdc_rst_n has restarted the count. The NCO then takes its time from core cycles: an
  estimate starts at the last valid ``now`` and adds the core period in quarter ticks every core
  cycle, and the advance test runs on it. When tdc_time_valid rises again the NCO goes back to
  ``now`` without an anchor, so B stays on its grid and S and Q keep counting. The normal advance
  and the re-anchor test then absorb the estimate's error. The core period comes from the tdc_clk
  cycles counted over 4,096 core cycles. The ingress keeps that count apart from ``tdc_now``,
  free-running through tdc_rst_n, and it crosses to the core in Gray code beside ``now``, so the
  moves of TDC time never enter the measurement. After reset it starts at the nominal 3,690
  (clk_hi) or 10,240 (clk_lo) quarter ticks, and at a rate change the NCO takes the new clock's
  last measured period, or its nominal one if that clock has not been measured yet. 256 cycles
  into each measurement the count over those cycles replaces the period in use if the two differ
  by 64 quarter ticks or more. That happens at clk_hi 8.0 ns, where the nominal period is 12.6%
  long, and never at the nominal clocks.
* Free run bounds. A free run leaves B beside its grid only while the estimate stays within
  about 80 periods ahead of TDC time or 45 behind, past which the NCO anchors anew. After the
  first full measurement (0.03%) that takes about 2 ms. The 256-cycle estimate resolves one
  tdc_clk cycle in about 205, which allows about 100 us at its worst reading (the runs at 8.0 ns
  read 0.09% and held 300 us). Until a clock has been measured the NCO counts on its nominal
  period from CORE_TICKS_HI or CORE_TICKS_LO, which software writes at bring-up rounded to a
  quarter tick. The estimate then drifts by the rounding, at most 1/8 tick a cycle (61 ppm for
  3277 at 8.0 ns), plus the clock's offset, and it returns with a fixed lag of about 1.5 to 2.4
  periods from the crossing. The NCO anchors anew past about 48 periods behind or 80 ahead, so
  at 161 ppm a free run keeps its symbols for about 2.5 ms. The runs at 8.0 ns held 20 us and
  returned at most 2.4 periods behind. With the registers left at reset, the 9.009 ns value
  anchors anew after about 5.7 us at 8.0 ns, unless the free run starts after the 256-cycle
  estimate.
* A rate switch during a free run takes the NCO's time estimate as the switch time, since TDC
  time stands still from the tdc reset on. The runs at 8.0 ns switched 2 and 20 us into a free
  run in both directions and kept the symbol in progress at the estimate.
* A measurement window that spans a clock switch measures clk_hi time only, because TDC time
  reaches the NCO three core edges late, as the rate does. Windows that ended on the first three
  clk_lo edges after a switch read within a quarter tick of 3277.

Because the base trails TDC time by 16 symbols, a current event maps to a symbol offset of
about 16, and an event up to 16 symbols older than now still maps.

Across a rate switch, the base trails by up to about 25 periods of the new rate, which
would trip the re-anchor test. The test is therefore held from the rate change until the
flywheel has ended and a cycle has passed without an advance. Loop steps are ignored in the
rate-change cycle, during the flywheel and in an anchor cycle. NCO_ADJUST and an acquisition
result take effect two cycles after their register write or result.

Symbol ring
-----------

``symbol_ring`` assembles codes in an open-symbol window, writes closed symbols to three
codeword buffers, streams complete buffers to the decoder port and serves the detector.

Open-symbol window
~~~~~~~~~~~~~~~~~~

The window holds 32 symbols in flops, from the oldest open symbol O. A mapped event for a data
slot updates its 2-bit code: a first photon gives early or late by its half-slot, and a second
photon in the same slot, in the same cycle or later, gives "several". An event for a symbol
before O (modulo 2^16, as a signed difference) or at O + 32 or later is dropped and counted in
RING_LATE, also just after an anchor. LATE_COUNT counts only the mapper's own drops.

When the safe symbol (see Closure) lies 64 or more symbols from O either way, as after an
anchor, the window restarts empty with O one symbol before the safe symbol. After core_rst_n
O starts at 0, the first base symbol of the anchor.

The window size follows from the closure rule. In high-rate mode a symbol lasts about one
tdc_clk cycle, so O trails TDC time by the guard (16 symbols), the closure delay (about 7) and
the closure margin (2), about 25 symbols, while a fresh event is at most a few symbols old. A
saturated low-rate lane lags by about 17 symbols. Both fit in 32 symbols, and 16 did not.

Closure
~~~~~~~

A symbol may close once no lane can still deliver an event for it. The safe time is the least
of, over the lanes, the head event's time (coarse time times 1,024) for a non-empty FIFO, or
(now - WINDOW_GUARD) * 1,024 for an empty one. Because TDC time follows the freshest event taken
(see TDC time), an empty lane's time never trails fresh events by more than the guard and the
crossing. The safe symbol is the safe time mapped by the mapper's arithmetic without pixel
offset. The safe symbol is delayed by 8 core cycles, longer than the path from a FIFO head to the
window, so that any event still in flight was read when
the delayed value was taken, and its time is no earlier.

Symbol O closes when it is at least two symbols older than the delayed safe symbol. At most
one symbol closes in a cycle. Pixel offsets only delay an event, so an event's corrected time
is never earlier than its raw time, and the closure stays safe. Over-age events are dropped at
the mapper or counted at the ring, never written back into a closed symbol.

When the delayed safe symbol lies 64 or more symbols from O either way, as after the core reset
or an NCO anchor, the window empties and O restarts one symbol before it. The ring branch's clock
stops in a dropout and opens again at its end, for a ring access or for a symbol FIFO reset
handshake. Across the stop the safe-symbol pipeline keeps values taken before it, so the first
edge after the stop marks them invalid, and the first safe symbol taken after it restarts the
window in the same way at any distance. It does so in the cycle in which that safe symbol
arrives, with no resync cycle, because at low rate the first fresh events after a dropout reach
the window check one cycle later. Closing one symbol a cycle from where the window stopped would
leave fresh events beyond O + 31 for hundreds of cycles.

Codeword buffers
~~~~~~~~~~~~~~~~

The three buffers are each a pair of ring SRAMs (2,048 words of 64 bits, 1,890 used). Word w
of a codeword holds positions 2w (bits 31 to 0) and 2w+1 (bits 63 to 32). It lies at address
w >> 1 of the first SRAM of the pair for even w and of the second for odd w, so that
consecutive words alternate between the two.

A buffer is free, written, waiting to stream, streaming, or held for the detector. The writer
starts a codeword at the first closing symbol whose codeword position is 0, in the buffer
after the last one it wrote, if that buffer is free or held for the detector. In high-rate
mode a held buffer is thereby released. In low-rate mode it stays held for the detector ahead
of the writer, which overwrites its words in order, so that the detector can finish the older
codeword while the new one is written. If the buffer is still waiting or streaming, the codeword is dropped
(RING_OVERRUN) and the writer tries again at the next position 0. A codeword is abandoned,
and its buffer freed, if a closing symbol's position is not the one expected (frame slip or
NCO anchor), or when the core sees a dropout request. From that cycle until the dropout ends
or the request is cleared, the writer starts no codeword and counts no overrun.

The stream reader takes complete buffers in order, reads one word a cycle into the decoder
port's symbol FIFO while it has room, and marks the last. When the last word has entered the
FIFO the buffer is held for the detector.

An SRAM read takes two cycles. The read data goes into a register beside the SRAM pins, which
loads only at the end of the second cycle, and an SRAM is never enabled in the cycle after an
access, read or write. An assertion in the RTL holds that idle cycle, and the constraints time
the read as a multicycle path of two on its strength. The stream and the detector select a
register only in the cycle after the load of their own read, so a value that the register took at
any other edge is never read, and a register that loaded at every edge would change no output.
The stream and the writer reach the two
SRAMs of a pair in turn and so keep the rule at any rate. Each SRAM pair serves one role at a
time, except that the detector reads a low-rate buffer that the writer fills. The detector then
keeps off the SRAM that the writer may use in the cycle before its read, in that cycle or in the
one after. That is the SRAM of word write_expected >> 1 (the next word written), the SRAM of a
write just issued, and the first SRAM when a position 0 closes, so no SRAM sees two accesses
within two cycles.

Decoder port
------------

``decoder_port`` holds a symbol FIFO (core to clk_hi, 16 entries of 64 data bits, last and
buffer number) and an extrinsic FIFO (clk_hi to core, 16 entries of 32 data bits, position
and buffer number). On the clk_hi side it assigns the tag: a 4-bit count that steps after
each last beat and restarts at 0 after dec_rst_n. A table with one entry for each of the
three ring buffers holds the tag of the codeword last sent from it. The entry is set with the
codeword's last beat and cleared by the first beat of the next codeword from that buffer, and
the whole table is cleared by either reset. A tag of a codeword whose buffer has been written
again, and has streamed, is therefore never in the table. An extrinsic word whose tag is in
the table goes to the core with its buffer number and its position in the codeword, counted
on the clk_hi side from the word after the last dec_extrinsic_last. Other words are dropped
and counted. A word at position 3,780 or beyond is dropped, and a last at another position
than 3,779 counts a length error.

While the core reports a dropout, the clk_hi side drops extrinsic words and keeps
dec_extrinsic_ready high. The codeword position and the length check run on through the
dropout on the always-on clk_hi branch, so the words after it are placed correctly.

After core_rst_n the clk_hi side completes a codeword in flight with beats of zero data up to
beat 1,890, and then waits for the reset handshake.

Error detector and loop
-----------------------

``error_detector`` takes an extrinsic word for position q of a buffer held for the detector,
reads word q >> 1 of that buffer and takes half q & 1. While the writer fills the buffer in
low-rate mode, a word whose word q >> 1 is not above write_expected >> 1 is dropped and counted,
and one that would read the writer's SRAM waits in the decoder port. Each word is read once for both of its
symbols: the ring holds the data of the detector's last read, and a word for the same buffer
and word takes it while the buffer stays held. A word that would read an SRAM that the detector
read in the cycle before waits one cycle in the decoder port. With positions in order, and from
the end of a full codeword to the start of the next, consecutive words never share an SRAM. A
codeword cut short at 4k + 1 positions (k at least 1), with the next word of the same buffer
straight after it, does: its last word and the next codeword's first both lie in the first SRAM
of the pair. Words dropped within a codeword cause a wait only when the core is at least as many
words behind the decoder as the gap is long. The LLR of symbol bit b is L_b (signed 8 bits, positive for 1).
For each data slot j (0 to 15):

1. Slot metric m_j = sum of L_b over the bits b that are 1 in j (signed, 11 bits).
2. M = max of m_j. d_j = M - m_j. q_j = d_j >> 4.
3. Weight w_j = 128 >> q_j for q_j < 8, else 0.
4. E = sum of w_j over slots coded early, L = sum of w_j over slots coded late, W = sum of
   all w_j (at least 128).
5. e = ((L - E) * 256) >>> floor(log2 W), signed, in 1/256 slot units of error scaled by the
   weights. Positive e means the photons fall late in their slots.

Words for buffers not held, or arriving during a flywheel, change nothing. The path from the
extrinsic FIFO to the NCO takes 14 core cycles: FIFO and address (1), SRAM read (2, 3), data
register (4), buffer mux (5), metrics (6), maximum (7), weights (8), sums (9, 10),
normalization (11), loop filter (12, 13), NCO update (14). The mappers see the new phase in
cycle 15, inside the 16-cycle budget.

``loop_filter`` forms the phase step (e * 2^16) >>> KP in 2^-16 ticks and the period step
(e * 2^16) >>> KI in 2^-32 ticks, both signed arithmetic shifts, and passes them to the NCO
when CONTROL bit 1 is set. Where a shift exceeds 16, a negative error is first biased by one
less than the weight that the shift drops, so both steps round toward zero. A plain arithmetic
shift rounds negative errors away from zero, and at an integral shift near 31 every negative
error then took one unit off the period. Since abs(e) is below 512, every period step is 0 at
KI 25 or more, so KI 31 turns the rate path off. P_adj saturates at its 40-bit range (128
ticks either way), where NCO_PERIOD reads the period plus 8,388,607 or less 8,388,608 units
of 2^-16 ticks.

At high rate a period more than about 101 ticks short (102 at the 125 MHz grade) is shorter
than a core cycle, so the base falls behind TDC time. A run at KI 0 that drove P_adj there got
no further codewords from the ring. No stable KI takes the correction that far.

Loop gains
~~~~~~~~~~

We take the loop one codeword at a time. Let theta be the mean phase error of a codeword in
ticks, positive when the photons fall late. With a decoder sure of each symbol (LLRs of +127
and -128), a word whose symbol holds a photon in the true slot gives e = +256 or -256 by the
half-slot of the photon, and any other word gives 0. With a share p of symbols carrying a
photon and a uniform jitter w ticks wide, the mean of e is K_d * theta for abs(theta) below w/2,
with K_d = 512 p / w, and 256 p beyond. Over the N = 3,780 words of a codeword the loop then

* moves the phase by g_p * theta, with g_p = N K_d 2^-KP,
* moves the period by N K_d 2^-(KI + 16) * theta ticks, which changes the drift by
  g_i * theta ticks a codeword, with g_i = N^2 K_d 2^-(KI + 16).

The words of codeword n reach the NCO from about 0.46 to 1.36 codewords after its end (the
closure, 1,890 beats to the decoder, then 3,780 words at one a clk_hi cycle), so the mean phase
of codeword n + 2 is the first to carry them in full. With theta_n the phase error and nu_n the
drift of codeword n, the loop in its linear range is

* theta_(n+1) = theta_n + nu_n - g_p * theta_(n-1)
* nu_(n+1) = nu_n - g_i * theta_(n-1)

with the characteristic equation z (z - 1)^2 + g_p (z - 1) + g_i = 0. The table gives the
largest root magnitude, the factor by which an error decays each codeword, for a high-rate
stream with a photon in 90% of symbols and 0.2 slot of jitter, so w = 10.24 ticks and K_d = 45 per tick.

.. list-table::
   :header-rows: 1

   * - KP (g_p)
     - KI 15
     - KI 16
     - KI 17
     - KI 18
     - KI 19
     - KI 20
   * - 17 (1.30)
     - 1.17
     - 1.15
     - 1.14
     - 1.14
     - 1.14
     - 1.14
   * - 18 (0.65)
     - 1.06
     - 0.88
     - 0.86
     - 0.94
     - 0.97
     - 0.99
   * - 19 (0.32)
     - 1.13
     - 1.00
     - 0.89
     - 0.76
     - 0.93
     - 0.97
   * - 20 (0.16)
     - 1.17
     - 1.07
     - 1.00
     - 0.95
     - 0.92
     - 0.91
   * - 21 (0.08)
     - 1.19
     - 1.09
     - 1.03
     - 1.00
     - 0.98
     - 0.97

g_i is 0.30 at KI 15 and halves with each step of KI. The loop is stable for KP 18 or more
with KI at least 16 and at least KP - 2, and KP 17 or less is unstable at any KI. The
recommended setting in high-rate mode is KP 18 and KI 17. Its error decays by 0.86 a codeword,
and KI 16 and 18 are stable too. KP 18 is the lowest stable KP, which the pull-in below needs,
so a stream with twice this K_d needs KP 19 and KI 18. Without the delay the damping would be
g_p / (2 sqrt(g_i)) = 1.2. The delay lowers it: in the 1 ppm run below the error peaked at
18.3 ticks and swung to -3.7 before it settled to within 0.3 ticks.

Beyond w/2 the detector saturates. The phase then moves by at most N 256 p 2^-KP ticks a
codeword (3.3 at KP 18), and the drift changes by at most N^2 256 p 2^-(KI + 16) ticks a
codeword in each codeword (0.38 at KI 17). A rate offset drifts the phase by 3.9 ticks a
codeword per ppm in high-rate mode, and the first corrections arrive about 1.5 codewords after
the stream starts. The recommended setting takes up a step of 1 ppm with the photons 12 ticks
off on the side that the drift widens, and the phase error peaked 2 ticks short of the point at
which photons leave their slots. A larger offset must come no faster than about 0.08 ppm a
codeword: 5 ppm reached over 64 codewords kept every photon. Software therefore sets PERIOD_HI
or PERIOD_LO within 1 ppm of the stream before it sets CONTROL bit 1.

K_d, and with it both gains, scales with the photon share and inversely with the jitter width
in ticks, so a stream of other statistics moves KP and KI by the base-2 logarithm of the ratio
of its K_d to 45. In low-rate mode the slot is four times as many ticks, K_d is a quarter, and
KP 16 with KI 15 gives the same loop. The 0.45 ns slots of the 125 MHz grade give K_d = 50,
inside the stable range at KP 18 and KI 17. LOOP_GAINS is not changed by a rate switch, so
software writes it after each switch.

Histograms
----------

``phase_histogram``, one a lane, counts every mapped event (not dropped at the mapper) of its
lane in a 2-port 256x32 SRAM at address {pixel, slot fraction bits 5 to 2}. Counts are 32
bits and wrap. The update reads port A, registers the read data, adds one, and writes port B
two cycles later. A count being written is forwarded to a later event of the same address,
so the SRAM never sees a read and a write of one address in one cycle, and no increment is
lost. A register access enters the same pipeline as an event: the register file stalls the
lane's FIFO read for one cycle, and the access takes the freed slot. A read returns the
forwarded count. A write replaces it. One access is in the pipeline at a time. Reset does not
clear the SRAM, so software writes every count before it uses a histogram.

The register that takes port A's read data loads it in every cycle and is used only with a valid
operation. In a gate-level simulation it therefore shows whatever the SRAM's model last read. The
model's read data is unknown until the first read, and a word that has not been written reads as
unknown. The scan output check's workload writes only the words of the pixels that it checks, so
on lane 2 the last flop of a scan chain (stage3_data[10]) ends the run unknown. ``make
scan_out_trace`` watches the four SRAMs at their pins through that run and finds every unknown
read on an unwritten word or on a word that such a read had filled. No read or write of a word
written with a known count met an unknown bit, and no register read returned one.

Acquisition bank
----------------

``acquisition_bank`` holds HYPOTHESES tiles of ``rate_hypothesis``, from 2 to 14. The sizing
rule under Floorplan and budgets sets 5.
Tile h has a drift step delta_h = (h - HYPOTHESES/2) * ACQ_RATE_STEP (16 bits, wrapping) and a
phase accumulator a_h (16 bits, 2^-16 slot), which is cleared at the start of a dwell and
advances by delta_h whenever the NCO advances its base symbol. The four mapped events are
registered at the bank entry and again in each tile. An event of slot fraction g falls in bin
(g - a_h[15:10]) mod 64 of tile h. Each of the 64 bins has a 16-bit saturating counter that
adds the number of the cycle's events in it (0 to 4).

ACQ_START clears the counters and the slot counters and starts a dwell of ACQ_DWELL base
symbol advances. Events that reach the bank entry register during the dwell are counted.
Then the search runs for 64 cycles. The metric of bin b in tile h is the sum of counts b and
(b + 1) mod 64, which gives a peak two bins wide. This allows for bins that TDC quantization
leaves empty in high-rate mode, where a bin (7.8 ps) is finer than a TDC step (9.77 ps). The
result is the largest metric, the lowest tile and then the lowest bin winning a tie.

Events count from the cycle after ACQ_START through the cycle of the dwell's last base symbol
advance. Each event reaches the bank in the sixth core cycle after the one in which it leaves its
FIFO head, and is binned with the base advances that the NCO made up to the cycle before that
one. In high-rate mode the FIFO head is one tdc_clk cycle and one or two core cycles behind the
port, so an event taken at the port reaches the bank 73 to 82 ns later (67 to 74 ns at the
125 MHz grade) and is binned with the advances of the next 64 to 73 ns (59 to 66 ns). ACQ_DWELL
and ACQ_RATE_STEP are captured at the start. A dwell of 0 runs the search at once on cleared
counters. The search takes 64 + HYPOTHESES + 12 cycles after the dwell's last advance. The
result registers hold the previous result until the new one is final, and ACQ_START during a
dwell or search restarts it and applies nothing. Tile h uses the drift factor
h - floor(HYPOTHESES / 2).

If CONTROL bit 2 is set, the result is applied at the end of the search: the NCO adds
bin * ACQ_BIN_TICKS * 2^8 (in 2^-16 ticks) to B. The slot counters (20, 24 bits,
saturating) count mapped events by slot during the dwell. Software uses them to find the four
guard slots and steps the NCO by whole slots with NCO_ADJUST, and sets codeword alignment
with FRAME_SLIP. The two-bin metric puts the photons' centre at bin b + 1, so after the result
is applied they sit one bin into the slot, at its early edge. In the same NCO_ADJUST write as
the whole slots, software therefore subtracts half a slot less one bin (24.8 ticks at the
high-rate reset values, 22.32 ticks at the 125 MHz grade, 99.2 ticks in low-rate mode), which
moves the photons later and centres them in their slot.

Link dropout
------------

CONTROL bit 0 starts a dropout. In the cycle after the core sees the bit, the ring abandons
the codeword being written and starts no other until the dropout ends, so the codewords that
were complete at that cycle are the last to be streamed. The always-on control sends the
discard request to the tdc side and waits for its acknowledge. The core then reads and
discards every FIFO entry until all four FIFOs are empty, waits 16 cycles for the mapper,
bank, histogram and ring pipelines to empty, and waits for the stream reader to finish the
complete codewords. Only then do the gates of the ingress, ring, histogram, acquisition,
detector, loop and registers branches close and STATUS bit 0 rise. No valid
signal between branches is high when a gate closes, so a gate opened for a register access
finds nothing to count.

The tdc side closes its own write branch. Once a lane sees the discard, every event in its
input register is flagged for discard, so no write is pending, and the write side sees its
FIFO empty. When all four lanes are in that state and no reset handshake runs, the ingress
write gate shuts. The tdc_valid capture flops, the discard counters and tdc_ready stay on the
always-on part, so a lane keeps taking and counting events with its data registers stopped.
When the discard request falls, the gate opens one cycle before the first event that is not
flagged reaches the input register.

The clk_hi side keeps dec_extrinsic_ready high and drops and counts every extrinsic word from
its always-on part while the core's extrinsic drop is seen, and for two cycles after it ends,
so that the decoder branch has taken the data of the first word that is pushed again. The
decoder gate shuts once the core reports the dropout in effect, the symbol FIFO and port
registers are empty and the extrinsic FIFO is empty. A symbol stream that is still draining
into a decoder that holds dec_symbol_ready low keeps the gate open.

Clearing the dropout bit opens the core gates, ends the discard on the tdc side, which opens
the ingress write gate, and ends the extrinsic drop, which opens the decoder gate. The writer
starts at the next codeword position 0. A dropout bit cleared before the dropout took effect
ends the sequence at any step in the same way, and the codewords still waiting are streamed
as outside a dropout. The NCO has followed TDC time throughout, and the FIFOs are empty, so
no stale event is mapped. The ring restarts its window on the first safe symbol taken after
its gate opens (see Closure), so every fresh event falls inside it.

A register access during a dropout first wakes the registers branch, and the access to a
unit also wakes that unit's branch (see Register port in the Slot Synchronizer Interface).
The register file waits until the registers branch has had three edges, by when EXT_DROPPED
and EXT_LENGTH_ERRORS have passed their synchronizers again, and writes its storage and strobes
on the edge that starts the access, with the branch open.

Scan
----

Every flop outside the clock switch is a scan flop, in 16 chains balanced within 5%. A chain
changes clock domain only through a lockup latch, and no chain ends on a synchronizer's first
stage. Clock gates take scan_en on their test enable. scan_out is forced low when scan_mode
is 0. The scan_shift port budgets are 16 ns of scan_clk in and out (40% of the period).

scan_en is an input on scan_clk with the same budget. Its change may arrive up to 16 ns after a
scan_clk edge and must reach the SCE pin of every scan flop and the test enable of every clock
gate before the next edge, so shift, capture and the change between them are all timed at the
slow and fast corners. The layout gives scan_en a buffer tree of its own, with a fanout of at
most 8 at each level. In scan_shift only scan_mode is held, at 1. Every functional path then
runs from scan_clk to scan_clk through the test muxes, including the paths between the
functional clock domains, and meets setup and hold like any other path. The resets are held
inactive through shift and capture.

Floorplan and budgets
---------------------

The die was sized from the first full synthesis, so that cells and macros filled 62% of the
core in a 1.5:1 rectangle. With HYPOTHESES at 5, synthesis gave 106,054 cells (10 of them SRAMs)
and 3.71 mm2 of cell and macro area, and the die came to 3,131.04 by 2,086.56 um (6.53 mm2),
below the 7 mm2 bound with about 0.47 mm2 to spare. That outline is now frozen, and the
floorplan takes it as given. The utilization then follows from each netlist, and the floorplan
check holds it within 4 points of 62%. The clock tree, hold buffers, port buffers, antenna
diodes and timing repair add about 18,000 cells, which brought the routed block to 64%.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West edge
     - Ingress FIFOs, slot mappers and NCO beside the tdc_* pins
   * - West and centre
     - Acquisition bank, hypothesis tiles around the event spine
   * - East half
     - Six ring SRAMs at R0 in three rows of two, pins down, with the ring logic, detector and
       decoder port in the channels between the rows
   * - Ring channels
     - Four histogram SRAMs at MX, one pair a channel, pins up into the channel's logic
   * - South edge
     - AHB-Lite, reset and scan pins, then the clock pins at the east end near the centre

Each SRAM keeps a 40 um halo. The two ring columns stand 80 um apart and the east column 40 um
from the core's edge, so that the read data of the lower rows can pass the macro rows, which block
Metal2 and Metal4. The dec_* pins sit on the east edge between the ring rows. Placement density
is held under 65% in the bank region and in the ring channels.

Stage budget
~~~~~~~~~~~~

At the slow corner with 5% derates and the 0.27 ns setup uncertainty, a stage of the 9.009 ns
core clock has about 7.6 ns of logic and wire with ideal clocks, after 0.41 ns of clock-to-output
and 0.34 ns of setup. Skew and clock derating between branches take about 0.8 ns more, so the
RTL is pipelined for 6.8 ns a stage. The ring SRAM's access time is 7.6 ns derated, so its data
goes into a register over two cycles (see Codeword buffers), and each SRAM clock pin is built to
arrive 0.2 ns ahead of the flops of its branch, so that no SRAM is clocked after the registers
that capture its read data.
The tree builder answers the lead unevenly: 0.25 ns delayed every branch of the core by about
1.1 ns, past the insertion budget, and 0.1 ns left too little margin once routed. The histogram SRAM (5.3 ns) leaves about 2 ns for its forwarding logic.

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

Every flop and SRAM clock pin must see its clock within 3.0 ns of the clock pin, through the
glitch-free mux, the test mux and the root gate, with at most 0.6 ns of skew per domain, in both
rate modes. The budget is held at the slow corner and measured at every corner. The mux, test
muxes, root gates and each gate's enable flop are placed in a block of rows beside the clock
pins, and the tree builder buffers each gate's branch from there. The always-on registers on a
root net are driven through a buffer of their own in that block, so that every root gate sits
on its root net at the same depth. Otherwise the tree builder groups the gates with their
enable flops and places them deep in the always-on tree, which delays every gated branch by
that tree's depth. The farthest sinks are about 3.7 mm of route away.

Phase correction
~~~~~~~~~~~~~~~~

An extrinsic word must correct the phase at the mappers within 16 core cycles of leaving its
crossing. The path takes 14 cycles: the FIFO read and ring address, the SRAM read (two cycles),
its data register, the bank mux, the slot metrics, the maximum, the posterior weights, the early
and late sums (two cycles), the normalization, the loop filter (two cycles) and the NCO update.
The mappers see the new phase in the 15th cycle, which leaves 1 cycle of margin. The phase_sweep
testbench run measures from the last extrinsic word at the decoder port, its crossing included, to
the port time of the first probe photon that maps with the new phase. The probe photons come one a
tdc_clk cycle, so the figure reads up to 10 ns late. In the whole sign-off of the present layout
(runs/20) it is 143.7 ns (16.0 cycles) at 111 MHz and 122.5 ns (15.3 cycles) at 125 MHz, and the
testbench fails it above 21 cycles, the 16 and the crossing.

125 MHz grade
-------------

The grade runs clk_hi, and the core clock in high-rate mode, at 8.0 ns for 0.45 ns slots: 16 data
and 4 guard slots make a 9.0 ns symbol (921.6 ticks), 111.1 Msymbol/s, so the core clock runs
12.5% faster than the symbol rate, as 111 MHz does at 100 Msymbol/s. Software sets PERIOD_HI to
921.6 ticks (60,397,978 in 2^-16 ticks), RECIP_HI to 72,818 and ACQ_BIN_TICKS to 184. Function,
ports, registers, memories and the other clocks are those of the 111 MHz grade.

One layout serves both grades. It is closed at 8.0 ns, and signed off at 9.009 ns under the locked
limits and at 8.0 ns under the grade's own. The constraints are one source with the clk_hi period
as the parameter CLK_HI_PERIOD. The setup uncertainty (3% of the period, 0.240 ns), the decoder
budgets (half the period, 4.0 ns) and every bound of one clk_hi period follow it. A crossing is
bounded by one period of the faster of its two clocks, and a reset or scan port by the fastest
clock that it reaches, so each 9.009 ns bound becomes 8.0 ns and the 10, 20 and 25 ns bounds stay.

The ring SRAM read, 7.3 to 7.4 ns in the kit's slow model and 7.7 ns derated, left 0.24 ns too
little in one 8.0 ns cycle. Useful skew on the read registers did not fit the 0.6 ns skew budget
on trial trees, so the read takes two cycles (see Codeword buffers). At 8.0 ns a stage has about
7.0 ns of logic and wire with ideal clocks, and 6.2 ns once skew and clock derating are taken,
against the 6.8 ns for which the RTL was pipelined. At placement every other path kept 0.89 ns or
more with ideal clocks, so no other RTL changed. The phase correction's 15 cycles take 120 ns,
and the grade's interface bounds are in the Slot Synchronizer Interface.

The testbench checks the grade with its workload at 0.45 ns slots and clk_hi 100 ppm slow, 111.1
Msymbol/s. A slot is then 46.08 ticks, so a slot edge falls inside a tick, and bases that differ by
a fraction of a tick can map a photon next to it to either side. The testbench therefore moves a
photon that lies within one tick of a fraction edge to a tick at which every base maps it alike.
The model then leaves 133 of the 3,780 symbols of the first codeword unsure, around the loop's
anchor, and none in codewords 2 to 8, so the comparison holds nearly every symbol.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Branch
   * - Ingress
     - event_fifo x4
     - tdc_clk, ingress write, ingress
   * - Slot mappers
     - slot_mapper x4
     - ingress
   * - NCO
     - symbol_nco
     - always-on, ingress (copies), loop (period correction), registers (capture)
   * - Symbol ring
     - symbol_ring, ring_ram x6
     - ring
   * - Histograms
     - phase_histogram x4, histogram_ram x4
     - histogram
   * - Acquisition bank
     - acquisition_bank, rate_hypothesis x HYPOTHESES
     - acquisition
   * - Error detector
     - error_detector
     - detector
   * - Loop filter
     - loop_filter
     - loop
   * - Decoder port
     - decoder_port
     - ring, detector, registers, clk_hi, decoder
   * - Register port
     - ahb_slave, register_file
     - hclk, always-on, registers
   * - Gate control
     - branch_control, ingress_gate_control, decoder_gate_control
     - always-on of core_clk, tdc_clk and clk_hi
   * - Clocks and resets
     - clock_switch, clock_gate, clock_mux, sync_cell, reset_sync
     - all
