Slot Synchronizer Interface
===========================

This note gives what an integrator and a testbench see of ``slot_sync``: its ports, the
protocols on them, the register map and the outcome wherever two requests can meet on one
address or resource. Internal structure and arithmetic are in the Slot Synchronizer
Specification.

Conventions
-----------

* Every port is registered at the block edge. An input is captured by a flop on its clock
  before any logic uses it, and an output is driven by a flop. Two inputs are the exception,
  because a valid/ready or AHB-Lite slave must act on them in the same cycle: dec_symbol_ready
  drives the load enable of the symbol output register and its skid flag, and the AHB-Lite
  address-phase decode (hsel, htrans[1], hready) drives the load enable of the address
  registers. Each passes one gate before a flop.
* A transfer on a valid/ready port takes place on a rising edge of the port's clock at which
  both valid and ready are high. Valid must not wait for ready. Data must hold while valid is
  high and ready is low.
* Times are given in ticks where noted. A tick is 1/1024 of a tdc_clk period, 9.765625 ps at
  100 MHz.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 6 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - tdc_valid[3:0]
     - in
     - tdc_clk
     - Event valid, one bit a lane
   * - tdc_ready[3:0]
     - out
     - tdc_clk
     - Lane can take an event
   * - tdc_data[127:0]
     - in
     - tdc_clk
     - Event words, lane n in bits 32n+31 to 32n
   * - dec_symbol_valid
     - out
     - clk_hi
     - Symbol beat valid
   * - dec_symbol_ready
     - in
     - clk_hi
     - Decoder takes the beat
   * - dec_symbol_data[63:0]
     - out
     - clk_hi
     - Two symbols, the earlier in bits 31 to 0
   * - dec_symbol_last
     - out
     - clk_hi
     - Final (1,890th) beat of a codeword
   * - dec_symbol_tag[3:0]
     - out
     - clk_hi
     - Codeword tag, constant over a codeword
   * - dec_extrinsic_valid
     - in
     - clk_hi
     - Extrinsic word valid
   * - dec_extrinsic_ready
     - out
     - clk_hi
     - Block takes the word
   * - dec_extrinsic_data[31:0]
     - in
     - clk_hi
     - Four LLRs of one symbol, bit b of the symbol value in bits 8b+7 to 8b
   * - dec_extrinsic_last
     - in
     - clk_hi
     - Final (3,780th) word of a codeword
   * - dec_extrinsic_tag[3:0]
     - in
     - clk_hi
     - Tag of the codeword the word belongs to
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hmastlock, hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata[31:0]
     - out
     - hclk
     - AHB-Lite slave outputs
   * - clk_hi, clk_lo, tdc_clk, hclk, scan_clk
     - in
     -
     - Clocks, 111, 40, 100, 50 and 25 MHz
   * - core_rst_n, tdc_rst_n, dec_rst_n
     - in
     -
     - Active-low resets, asserted and released asynchronously
   * - hresetn
     - in
     - hclk
     - Active-low AHB-Lite reset, asserted asynchronously and released synchronously to hclk
   * - scan_mode, scan_en
     - in
     -
     - Test mode and scan shift enable, static in functional use
   * - scan_in[15:0]
     - in
     - scan_clk
     - Scan chain inputs
   * - scan_out[15:0]
     - out
     - scan_clk
     - Scan chain outputs, low when scan_mode is 0

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers. An input may change up
to the budget after its clock edge, and an output is valid within the budget after the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - tdc_*
     - tdc_clk
     - 4.0 ns
     - 4.0 ns
   * - dec_*
     - clk_hi
     - 4.5 ns
     - 4.5 ns
   * - h* (AHB-Lite)
     - hclk
     - 8.0 ns
     - 8.0 ns
   * - scan_in, scan_en, scan_out
     - scan_clk
     - 16.0 ns
     - 16.0 ns

Every port is driven by the equivalent of an sg13g2_buf_4 and loads 20 fF. scan_mode and
the resets are static in each sign-off mode.

Ingress
-------

An event word holds the pixel in bits 31 to 28, the coarse time in tdc_clk cycles in bits 27
to 10 and the fine time in ticks in bits 9 to 0. The front end's coarse time counts tdc_clk
cycles and wraps at 2^18. Within a lane, event times must not decrease. The front end must
present an event no later than 8 tdc_clk cycles after its coarse time (its latency); events
later than that can be judged late.

In high-rate mode every lane takes an event in every tdc_clk cycle, so tdc_ready stays high
under full load. In low-rate mode the core reads each lane at 40 MHz, so a saturated lane
fills its 16-entry FIFO and tdc_ready falls until an entry frees.

tdc_ready is low while tdc_rst_n or core_rst_n is in effect on the lane's FIFO, and until the
reset handshake of the FIFO has finished on both sides (see Reset to first transfer). During a
link dropout tdc_ready is high, and every event offered is taken and discarded, and counted in
DISCARD_COUNT.

Symbol stream
-------------

The stream carries whole codewords of 3,780 symbols, 1,890 beats each, in the order in which
the symbol ring completed them. dec_symbol_last is high on beat 1,890 alone. Every beat of a
codeword carries the same dec_symbol_tag, and the tag steps by one (modulo 16) from codeword
to codeword. A symbol is 32 bits, the 2-bit code of slot j in bits 2j+1 to 2j, for the sixteen
data slots. The codes are 0 (no photon), 1 (one photon in the early half of the slot), 2 (one
photon in the late half) and 3 (two or more photons).

After core_rst_n alone, a codeword that was in flight on the port is completed with beats of
all-zero data up to its 1,890th beat, which carries dec_symbol_last. The next codeword on the
port is a whole one. After dec_rst_n, the stream resumes with the first beat of a whole
codeword, and the tag restarts at 0.

The decoder must take beats at an average of at least one beat for every two symbol periods
(50 Mbeat/s in high-rate mode, 12.5 Mbeat/s in low-rate mode), so that a codeword has been
streamed before the ring writer needs its buffer again. Where it falls behind by more than one
codeword, the ring drops the next completed codeword and counts it in RING_OVERRUN.

Extrinsics
----------

The decoder returns, for each codeword, 3,780 extrinsic words in codeword order with the tag
of that codeword, and dec_extrinsic_last on the 3,780th word. dec_extrinsic_ready is low from the
assertion of core_rst_n or dec_rst_n to the end of the handshake, and while the extrinsic FIFO
(16 entries) has fewer than four free entries. The core reads one word a cycle, so in high-rate mode ready stays high for a
decoder at one word a clk_hi cycle, and in low-rate mode (40 MHz core) it holds a faster decoder
back. During a link dropout ready is high and words are dropped. A word is used when
its tag belongs to a codeword that is still held in the ring. Other words are dropped and
counted in EXT_DROPPED, among them:

* words whose tag was not issued since the last reset of the decoder interface, including
  every word of a codeword streamed before core_rst_n or dec_rst_n,
* words arriving after the ring writer has reused the codeword's buffer (in low-rate mode,
  after the writer has reached the word's symbols),
* words arriving during a link dropout,
* words beyond the 3,780th of a codeword.

A codeword whose dec_extrinsic_last arrives on another word than the 3,780th is counted in
EXT_LENGTH_ERRORS. Its words up to that point have already been used. The word after a
dec_extrinsic_last starts a new codeword in any case.

dec_rst_n resets both ends of the decoder interface. The decoder must not return extrinsic
words, after dec_rst_n, for codewords that it received before it.

Decoder latency
~~~~~~~~~~~~~~~

A codeword's buffer stays readable by the detector from the time its last beat has left the
ring until the ring writer reuses the buffer, when it starts the third codeword after it, two
codeword periods after the codeword's last symbol closed. In low-rate mode the writer then
overwrites the buffer one symbol a symbol period, and the detector, at one word a core cycle,
reads ahead of it. In high-rate mode the longest turnaround is those two codeword periods less
the stream time, the 3,780 clk_hi cycles of the return and about 0.1 us of pipeline from the
close of the last symbol through the stream to the detector. A decoder that takes the stream at
full speed, one beat every 1.25 core cycles, has 75.6 - 21.28 - 34.05 - 0.1 = 20.2 us. One at the
minimum input rate streams for a whole codeword period and has 75.6 - 37.8 - 34.05 - 0.1 =
3.65 us, which is stated as 3.6 us at both grades. With three buffers and one word a clk_hi cycle
nothing longer is possible at the minimum rate.

.. list-table::
   :header-rows: 1

   * - Mode
     - Codeword period
     - Latency from last symbol beat to first extrinsic word
   * - High rate
     - 37.8 us
     - 0 to 20 us at a decoder that takes the stream at full speed, 0 to 3.6 us at the minimum
       input rate
   * - Low rate
     - 151.2 us
     - 0 to 160 us, at a decoder that takes beats at 25 Mbeat/s or more

At low rate the buffer of codeword c is reused 302.4 us after c closed, and the last of its
1,890 beats leaves 75.6 us after that at 25 Mbeat/s. Word 0 must therefore arrive within
226.8 us of the last beat. At 160 us the detector has read 2,672 words of the codeword when the
writer starts in its buffer.

Extrinsics for a codeword beyond these bounds are partly or wholly dropped and counted.

125 MHz grade
~~~~~~~~~~~~~

The grade runs clk_hi, and the core clock in high-rate mode, at 8.0 ns for 0.45 ns slots. A
symbol then lasts 9.0 ns (921.6 ticks) and a codeword 34.02 us. Software programs PERIOD_HI to
60,397,978 (921.6 ticks), RECIP_HI to 72,818, ACQ_BIN_TICKS to 184 and CORE_TICKS_HI to 3277
(8.0 ns). The high-rate bounds that
follow from the symbol period and clk_hi change as below. The low-rate bounds depend on clk_lo
and the low-rate symbol alone, and stay as above.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Bound, high-rate mode
     - Release 1.0
     - 125 MHz grade
   * - Longest turnaround from the last symbol beat to the first extrinsic word, decoder at
       full speed
     - 20 us
     - 18 us
   * - The same at the lowest decoder input rate
     - 3.6 us
     - 3.6 us
   * - Lowest decoder input rate
     - 50 Mbeat/s
     - 55.6 Mbeat/s
   * - Shortest core clock stop at a rate switch (low to high)
     - 26.0 ns
     - 24.5 ns

At the grade the turnaround of Decoder latency is 68.04 - 18.90 - 30.24 - 0.1 = 18.8 us at full
speed, and the testbench measured 18.80 us (20.15 us at 111 MHz). At the lowest input rate it is
68.04 - 34.02 - 30.24 - 0.1 = 3.68 us, stated as 3.6 us. A decoder at 24 us loses about 430 words of each codeword at
111 MHz and 650 at the grade.

The decoder must take one beat for every two symbol periods (18.0 ns). The shortest stop is half a
clk_lo period and one and a half clk_hi periods, 12.5 + 12.0 = 24.5 ns.

The grade's testbench offers the 0.45 ns stream on every lane in every tdc_clk cycle, with clk_hi
100 ppm slow against TDC time (8.0008 ns), and checks each bound at its value:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Check
     - Result
   * - throughput, 6 codewords
     - Every codeword whole, in order and with each symbol's photon, tags consecutive, events in
       equal to events mapped and counted late per lane, RING_LATE 0
     - 111.108 Msymbol/s
   * - throughput, 30 codewords (make only)
     - As above, over 1.02 ms
     - 111.112 Msymbol/s
   * - decoder_bounds
     - Six codewords at one beat per 18.0 ns, with the stream's lag behind the ring held within
       1 us and no RING_OVERRUN, then three returned at the 18 us turnaround with EXT_DROPPED 0,
       and one at 24 us, which must lose words
     - lag 34.38 to 34.39 us, 651 words dropped at 24 us
   * - rate_switch, 3 seeds (make only)
     - Six switches to clk_lo and back under traffic, no event lost, RING_LATE 0, each stop to
       clk_hi at least 24.5 ns at the core clock
     - shortest 24.77 ns, 5 of 18 under 26.0 ns
   * - rate_switch, symbol stream (the same runs)
     - The stream at 40 ns symbols (PERIOD_LO 4,096 ticks) between the switches and at 9.0 ns
       after them. As the NCO keeps the number of the symbol in progress at a switch, each stretch
       must continue the grid of the one before from that symbol's start, the symbol being taken
       from NCO_TIME and NCO_SYMBOL. Every photon offered outside it must be in its symbol and
       slot.
     - 13 stretches a seed, each whole; 4,604, 4,627 and 4,652 symbols checked. With the move
       of release 1.0 (a fixed 49,152 ticks) 80 to 91% of the low-rate symbols lacked their
       photon
   * - rate_switch, kept symbol (the same runs, through the wrapper)
     - At each rate change the symbol whose start the old and new grids share must be the one in
       progress on the old grid at the NCO's switch time, which the wrapper reads inside the
       design
     - 12 of 12 changes a seed. With a move of 16 old periods' worth, as up to release 1.1's
       first record, every change failed (4 or 5 symbols early from high to low, 1 late from
       low to high), and RING_LATE was 3
   * - rate_switch at release 1.0's clocks, 3 seeds (make only)
     - The same run at clk_hi 9.009 ns and 0.5 ns slots
     - RING_LATE 0, 12 of 12 changes a seed kept their symbol. With the move of 16 old periods'
       worth, seeds 1 to 5 gave RING_LATE 0, 12, 4, 19 and 23, and every change failed
   * - rate_switch +sparse, 3 seeds at each grade's clocks (make only)
     - The same switches with no background traffic: lanes 0 and 1 carry only the stream, lane 3
       one event in every fourth tdc_clk cycle, so the FIFOs run empty and the ring's safe time
       follows TDC time less the guard through each switch; RING_LATE 0 and every event in
       accounted for
     - RING_LATE 0 in all six runs. With the mappers free through the NCO's move, 13 to 26 events
       of each run in RING_LATE; with the ring's closure stopped through it, 1 to 32 at 8.0 ns

The core clock is not seen at any port, so the stop is measured by a wrapper of the testbench that
reads the output of the core test mux. The sign-off runs the short throughput run, decoder_bounds
and a rate_switch run with and without +sparse, which check everything but the stop and the kept
symbol; the 111 MHz configuration runs the sparse one at 0.5 ns slots.

With 12.5% margin the closure gains on the stream in every cycle, so no lag builds up and a short
run shows the steady state. A core that keeps no margin loses the window's spare symbols to any
deficit: at 9.009 ns with 0.45 ns slots (0.1% short) the first photons fell into RING_LATE after
about 10 symbols had been lost, 80 us into the stream. At exactly one symbol a cycle with clk_hi
100 ppm slow, the same 10 symbols last about 0.9 ms, which the 30-codeword run covers.

Link dropout
------------

A dropout is started by CONTROL bit 0, at the core's write of the bit, and is in effect once
STATUS bit 0 is high. From then until CONTROL bit 0 is cleared the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - In a dropout
   * - tdc_ready[3:0]
     - High from a few cycles after the dropout starts, also after a tdc_rst_n inside it once its
       handshake has ended. Every event offered is taken, dropped and counted in DISCARD_COUNT.
   * - tdc_data[127:0]
     - Ignored. Only the coarse times are used, to restart the TDC time after a tdc_rst_n and
       keep it abreast of the freshest event.
   * - dec_symbol_valid
     - Low once the decoder has taken the beats in flight. Codewords that were complete when
       the dropout started are streamed first, and STATUS bit 0 rises only after the last of
       them has left the ring, so some of their beats may still wait in the symbol FIFO. No
       codeword completed after the start is streamed. STATUS bit 0 rises within 5 us of the
       write, plus the decoder's time for 1,890 beats of each of these codewords (at most
       three).
   * - dec_symbol_ready
     - Ignored once the stream has drained.
   * - dec_extrinsic_ready
     - High. Every word offered is taken, dropped and counted in EXT_DROPPED, from a few
       cycles after the dropout starts until two clk_hi cycles after the core's drop request
       is seen to end after the dropout.
   * - dec_extrinsic_last
     - Counted. The codeword position and EXT_LENGTH_ERRORS follow the words through the
       dropout, so the first word after it is placed in its codeword.
   * - AHB-Lite
     - Served as outside a dropout. A core-domain access takes about two hclk cycles longer
       (see Register port).

Register port
-------------

The register port is an AHB-Lite slave. Registers are 32 bits at word addresses. Only word
accesses (hsize 2, haddr[1:0] 0) are served; any other size or alignment, and any address
that the map does not list, gives an ERROR response. hburst, hprot and hmastlock are accepted
and have no effect. Writes to read-only registers are ignored with an OKAY response.

Each access has one wait state at least, because the read data is registered. An access to a
register in the hclk domain completes in its second data-phase cycle. An access to a register
in the core domain is carried to the core clock by a request and acknowledge handshake and
holds hreadyout low until it returns. If the core does not answer within 64 hclk cycles
(1.28 us) of the address phase, the access ends with an ERROR response. A later access waits
for the late acknowledge of the abandoned one, within its own bound. A write that timed out
while the core clock was stopped still takes effect when the clock runs again. The wait is longest during a rate switch (core clock stopped for at most
92 ns) and at the core clock of 40 MHz, and stays under 0.6 us in both. During a core reset,
or with the selected core clock absent, accesses to the core domain end with ERROR.

In a dropout the register file storage, the NCO capture registers and the decoder counts sit
behind a clock gate that is shut. A core-domain access opens it as soon as the core sees the
request, waits three core cycles for it to run, and then proceeds as outside a dropout. An
access to the ingress counters (LATE_COUNT), the ring (RING_LATE, RING_OVERRUN), the
histograms or the acquisition bank (ACQ_START, ACQ_RESULT, SLOT_COUNT) also opens that unit's
gate. Each gate closes again 4 core cycles after the access. At clk_hi the wake adds about
two hclk cycles to the access. A write lands in the storage and a read returns the stored
value exactly as outside a dropout.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 8 54

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000
     - ID
     - RO
     - hclk
     - 0x5353_5901
   * - 0x0004
     - RATE
     - RW
     - hclk
     - Bit 0: 1 selects low-rate mode. Reset 0. A write that asks for a clock that is absent
       is refused, leaves the bit unchanged and sets CLOCK_STATUS bit 8.
   * - 0x0008
     - CLOCK_STATUS
     - RO, W1C
     - hclk
     - Bit 0 clk_hi present, bit 1 clk_lo present, bit 2 core clock on clk_hi, bit 3 core
       clock on clk_lo, bit 4 switch in progress, bit 8 switch refused (write 1 to clear). Bit 4
       falls once the core clock runs on the new clock and the NCO has moved its grid to the
       new rate.
   * - 0x0100
     - CONTROL
     - RW
     - core
     - Bit 0 link dropout, bit 1 loop enable, bit 2 apply the acquisition result to the NCO.
       Reset 0.
   * - 0x0104
     - STATUS
     - RO
     - core
     - Bit 0 dropout in effect (gates closed), bit 1 acquisition busy, bit 2 acquisition
       result valid, bit 3 TDC time valid, bit 4 ring writing a codeword
   * - 0x0108
     - ACQ_START
     - WO
     - core
     - Writing 1 to bit 0 clears the bank and starts a dwell
   * - 0x010C
     - ACQ_DWELL
     - RW
     - core
     - Bits 15:0, dwell length in symbols. Reset 4096.
   * - 0x0110
     - ACQ_RATE_STEP
     - RW
     - core
     - Bits 15:0, signed rate step between hypotheses, in 2^-16 slot per symbol. Reset 0x0010.
   * - 0x0114
     - ACQ_RESULT
     - RO
     - core
     - Bits 3:0 hypothesis, bits 13:8 bin, bits 31:16 peak metric saturated to 16 bits
   * - 0x0118
     - ACQ_BIN_TICKS
     - RW
     - core
     - Bits 15:0, phase of one bank bin in 2^-8 ticks, used to apply a result. Reset 205
       (0.8 ticks, the high-rate bin). The low-rate bin is 819.
   * - 0x0120
     - PERIOD_HI
     - RW
     - core
     - Bits 28:0, high-rate symbol period in 2^-16 ticks. Reset 1024 ticks.
   * - 0x0124
     - PERIOD_LO
     - RW
     - core
     - Bits 28:0, low-rate symbol period in 2^-16 ticks. Reset 4096 ticks.
   * - 0x0128
     - RECIP_HI
     - RW
     - core
     - Bits 17:0, 2^26 divided by the high-rate period in ticks. Reset 65536.
   * - 0x012C
     - RECIP_LO
     - RW
     - core
     - Bits 17:0, 2^26 divided by the low-rate period in ticks. Reset 16384.
   * - 0x0130
     - NCO_ADJUST
     - WO
     - core
     - Signed 16.16 ticks, added once to the NCO phase
   * - 0x0134
     - NCO_TIME
     - RO
     - core
     - Bits 27:0, integer part of the NCO base time. A read captures NCO_SYMBOL and
       NCO_POSITION of the same cycle.
   * - 0x0138
     - NCO_SYMBOL
     - RO
     - core
     - Bits 15:0 base symbol number, bits 27:16 its codeword position, as captured
   * - 0x013C
     - NCO_PERIOD
     - RO
     - core
     - Bits 28:0, period of the rate in use in 2^-16 ticks, with the whole 2^-16 ticks of the
       loop's correction P_adj (its 16 fraction bits are not readable). It
       follows a rate change in the next core cycle, while the NCO's base settles for a few
       more cycles on the old period behind the switch time
   * - 0x0140
     - LOOP_GAINS
     - RW
     - core
     - Bits 4:0 proportional shift KP, bits 12:8 integral shift KI. Reset KP 20, KI 31.
       Each word steps the phase by (e * 2^16) >>> KP in 2^-16 ticks and P_adj by
       (e * 2^16) >>> KI in 2^-32 ticks, so KI 25 or more leaves the period alone. The
       recommended setting is KP 18 and KI 17 in high-rate mode and KP 16 and KI 15 in
       low-rate mode (see the Slot Synchronizer Specification, Loop gains). A rate switch
       leaves the register unchanged.
   * - 0x0144
     - WINDOW_GUARD
     - RW
     - core
     - Bits 7:0, tdc_clk cycles that an empty lane may still deliver an event for. Reset 16.
       Legal from 7 to 26 in high-rate mode at 111 MHz and from 7 to 22 at the 125 MHz grade,
       and from 2 to 111 in low-rate mode, for events up to 8 tdc_clk cycles late. A larger
       guard leaves fresh events beyond the 32-symbol window, where the ring drops them, and a
       smaller one closes symbols that late events still belong to.
   * - 0x0148
     - FRAME_SLIP
     - WO
     - core
     - Bits 11:0, symbols added to the codeword position (modulo 3,780)
   * - 0x0150 to 0x015C
     - LATE_COUNT0 to 3
     - RO
     - core
     - Events of lane n dropped by the mapper as out of range, 16 bits, saturating
   * - 0x0160
     - RING_LATE
     - RO
     - core
     - Events dropped at the ring for a closed or out-of-window symbol, 16 bits, saturating
   * - 0x0164
     - RING_OVERRUN
     - RO
     - core
     - Codewords dropped because the stream had not freed a buffer, 16 bits, saturating
   * - 0x0168
     - EXT_DROPPED
     - RO
     - core
     - Extrinsic words dropped, 16 bits, saturating
   * - 0x016C
     - EXT_LENGTH_ERRORS
     - RO
     - core
     - Extrinsic codewords of wrong length, 16 bits, saturating
   * - 0x0170 to 0x017C
     - DISCARD_COUNT0 to 3
     - RO
     - core
     - Events of lane n discarded during dropouts, 16 bits, saturating. Stable and exact
       outside a dropout; a read during a dropout returns an undefined value. Cleared by
       tdc_rst_n and kept through core_rst_n, as the counter runs on tdc_clk.
   * - 0x0180 to 0x01CC
     - SLOT_COUNT0 to 19
     - RO
     - core
     - Mapped events in slot j during the last dwell, 24 bits, saturating
   * - 0x01E0
     - CORE_TICKS_HI
     - RW
     - core
     - Bits 15:0, nominal period of clk_hi as the core clock, in 1/4 ticks. Reset 3690
       (9.009 ns). Software writes 3277 for 8.0 ns at bring-up. The NCO counts free runs on it
       until it has measured clk_hi.
   * - 0x01E4
     - CORE_TICKS_LO
     - RW
     - core
     - Bits 15:0, nominal period of clk_lo as the core clock, in 1/4 ticks. Reset 10240 (25 ns).
   * - 0x0200 to 0x02FC
     - PIXEL_OFFSET
     - RW
     - core
     - Word 16n+p: delay of pixel p of lane n in ticks, bits 9:0. Reset 0.
   * - 0x1000 to 0x1FFC
     - HISTOGRAM
     - RW
     - core
     - Word 256n+16p+b: count of lane n, pixel p, fine-phase bin b. A write sets the count.

Reset to first transfer
~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each port, the rising edge of the port's clock at which it first accepts
a transfer after its reset pin is released, counting the first rising edge after the release
as 1. The port refuses a transfer at every edge before the lower bound. Reset pulses are the
minimum 100 ns, the far side's clock runs, and no rate switch is in progress when the reset
starts. In low-rate mode RATE stays 1, so after core_rst_n the core comes out of reset on
clk_hi and switches back to clk_lo within the handshake, which the figures include. A rate
switch requested during the handshake delays the core side by the time the core clock is
stopped, up to 92 ns. The figures were measured on the RTL at commit 9a0c55c at eight sets of
clock phases, over 960 releases of each reset in high-rate mode, 320 in low-rate mode, 160
inside a dropout and 160 of hresetn. In high-rate mode clk_hi is also the core clock, so its
figures do not vary.

.. list-table::
   :header-rows: 1
   :widths: 22 24 12 12 30

   * - Port
     - Reset released
     - High rate
     - Low rate
     - Note
   * - tdc_ready[n]
     - tdc_rst_n
     - 10 to 11
     - 14 to 16
     - tdc_clk edges, also inside a dropout
   * - tdc_ready[n]
     - core_rst_n
     - 8 to 10
     - 15 to 18
     - tdc_clk edges
   * - tdc_ready[n]
     - core_rst_n, tdc_rst_n and dec_rst_n together
     - 12 to 14
     - 22 to 27
     - tdc_clk edges; with hresetn as well, RATE returns to 0 and the high-rate figures hold
   * - dec_extrinsic_ready
     - dec_rst_n
     - 12
     - 14 to 17
     - clk_hi edges, also inside a dropout
   * - dec_extrinsic_ready
     - core_rst_n
     - 10
     - 16 to 19
     - clk_hi edges
   * - dec_extrinsic_ready
     - core_rst_n, tdc_rst_n and dec_rst_n together
     - 15
     - 23 to 29
     - clk_hi edges
   * - dec_symbol_valid
     - dec_rst_n
     - 12 or later
     - 14 or later
     - clk_hi edges; the first beat waits for a whole codeword
   * - dec_symbol_valid
     - core_rst_n
     - 10 or later
     - 16 or later
     - clk_hi edges, for the first beat of a new codeword; padding beats of an interrupted
       codeword may come earlier
   * - dec_symbol_valid
     - core_rst_n, tdc_rst_n and dec_rst_n together
     - 15 or later
     - 23 or later
     - clk_hi edges
   * - hreadyout
     - hresetn
     - 1
     - 1
     - hclk edges; HREADYOUT is high through the reset, so an address phase at edge 1 is
       accepted
   * - AHB-Lite data phase, hclk register
     - hresetn
     - 5
     - 5
     - hclk edge that ends the data phase of an access whose address phase is at edge 1
   * - AHB-Lite data phase, core register
     - hresetn
     - 10 to 11
     - 10 to 11
     - as above; 12 to 13 inside a dropout. hresetn returns RATE to 0, so the low-rate access
       runs during the switch back to clk_hi
   * - AHB-Lite address phase, core register
     - core_rst_n
     - 2
     - 2
     - hclk edge from which an address phase waits for the core's ready flag and completes.
       The hclk side sees the release through a two-flop synchronizer, and an access that
       still sees the reset ends with ERROR. At edge 1 that happens only when the release
       reaches the synchronizer one edge late.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Histogram counting and a register read of the same word
     - The read takes one core cycle from counting and stalls that lane's FIFO read for that
       cycle. It returns the count with every increment of events read from the FIFO before
       it, and none after.
   * - Histogram counting and a register write of the same word
     - The write takes one cycle as a read does. Events read before it are counted into the
       old value and lost with it. Events read after it count on from the written value.
   * - Register access to a gated unit
     - The access opens the unit's gate, completes, and the gate closes again after it.
   * - Register access during a dropout
     - Opens the registers gate, and the gate of the unit that it reads, and completes
       normally. A write takes effect, and a read returns the stored value or the unit's
       current count.
   * - CONTROL bit 0 cleared before STATUS bit 0 has risen
     - The codewords complete when the bit was set are streamed, and the one being written then
       is lost. The writer starts again at the next codeword position 0 after the clear.
   * - Event captured in the last tdc_clk cycle before the ingress write gate shuts
     - The gate shuts only when every lane's input register holds an event flagged for
       discard or none. tdc_valid is captured on the always-on clock each cycle, so a held
       capture never repeats, and DISCARD_COUNT grows by exactly the events taken while the
       discard is in effect.
   * - Extrinsic words in a dropout, including after a gap in which the detector gate shut
     - The clk_hi side drops them before they reach the FIFO, so the FIFO never fills and
       dec_extrinsic_ready stays high. Each word counts once in EXT_DROPPED, and the decoder
       gate shuts once the FIFO is empty. The detector takes no word after its gate has shut.
   * - hresetn alone during a dropout, then a write in the first hclk cycle after it
     - The write completes and takes effect. Every other core-domain setting reads back
       unchanged, and no earlier access is repeated.
   * - tdc_rst_n alone during a dropout
     - tdc_ready is low for the handshake and then high again. The NCO runs on in core cycles
       until the TDC time is valid again, keeps its symbol count and codeword position, and
       re-bases on the TDC time without an anchor. Traffic after the dropout maps with the
       symbol phase held before it, without reacquisition.
   * - Rate switch requested during a dropout or while its gates close
     - The switch runs as outside a dropout. The loop branch opens for the rescaling of the
       period correction and its flywheel, and closes again after it.
   * - Rate switch with traffic in flight
     - No event is lost. Events wait in the FIFOs while the core clock is stopped. The NCO
       keeps the symbol number of the current TDC time and its codeword position, and the
       loop holds its state until 64 core cycles after the new clock runs. Symbols that were
       open at the switch may hold photons of both rates.
   * - core_rst_n with RATE at 1
     - The switch returns to clk_hi during the reset and switches to clk_lo again after it.
   * - Core-domain access just after core_rst_n
     - An address phase at hclk edge 2 or later after the release waits for the core's ready
       flag and completes, and one that the hclk side still sees under the reset ends with
       ERROR (see Reset to first transfer).
   * - Event before the NCO has anchored
     - Dropped by the mapper and counted in LATE_COUNT. An event that the mapper takes after
       the anchor and whose symbol lies before the oldest open symbol counts in RING_LATE.
   * - Read of a write-only register
     - Returns 0.
   * - RATE write while a switch is in progress
     - The new value is taken when the running switch ends, which is when the NCO has moved
       its grid to the new rate and CLOCK_STATUS bit 4 falls.
   * - RATE write asking for an absent clock
     - Refused, see RATE.
   * - clk_lo stops in low-rate mode
     - The core clock stops with it, and core-domain accesses end with ERROR. A RATE write of
       0, or core_rst_n alone, waits until clk_lo runs again. hresetn, which returns RATE to
       0, followed by core_rst_n brings the core up on clk_hi.
   * - Extrinsic for a buffer that the writer has reused
     - Dropped and counted in EXT_DROPPED. In low-rate mode a word is dropped once the writer
       has reached its symbols, and a word ahead of the writer is used with the older codeword.
       A word tagged with a codeword whose buffer has since streamed a newer one is dropped
       in both modes.
   * - Extrinsic before the codeword's last beat has left the ring
     - Cannot occur with a decoder that keeps to the protocol; such a word has no buffer in
       detector role and is dropped and counted.
   * - Reset of one domain with traffic in the others
     - See the Slot Synchronizer Specification, Resets. A port never accepts a transfer
       while the logic behind it or across its crossing is in reset.
   * - Register access during core_rst_n
     - Ends with ERROR, unless the core had answered it before the reset. Such an access ends
       OKAY, and a read returns the value that the core read before the reset.
   * - NCO_ADJUST or FRAME_SLIP write during loop updates
     - Both take effect in the same cycle, the register write added after the loop's step.
   * - ACQ_START while a dwell runs
     - Restarts the dwell from a cleared bank.
