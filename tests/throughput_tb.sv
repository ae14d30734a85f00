module throughput_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;         // hclk cycles, past the port's own 64-cycle ERROR bound
  localparam int STRETCH_CHECKED_LEAST = 50;
  localparam logic [3:0] TRAFFIC_PIXEL = 15;

  // GRADE
  // 16 data and 4 guard slots of 0.45 ns make a 9.0 ns symbol of 921.6 ticks. +symbol_ps=10000 gives
  // release 1.0's symbol, against which the grade's bounds are compared.
  real         symbol_ps = 9000.0;
  real         symbol_ticks;
  real         slot_ticks;
  logic [31:0] grade_period;                             // PERIOD_HI, 2^-16 ticks
  logic [31:0] grade_recip;                              // RECIP_HI, 2^26 over the period in ticks
  logic [31:0] grade_bin_ticks;                          // ACQ_BIN_TICKS, a 64th of a slot in 2^-8 ticks

  // Low-rate mode keeps its 40 ns symbol of 2 ns slots at the grade
  localparam real         LOW_SYMBOL_TICKS = 4096.0;
  localparam logic [31:0] LOW_PERIOD = 32'h1000_0000;    // PERIOD_LO, 2^-16 ticks
  localparam logic [31:0] LOW_RECIP = 32'd16384;         // RECIP_LO

  // Interface bounds of the grade, in ns
  localparam real LATENCY_BOUND = 18000.0;               // last symbol beat to first extrinsic word
  localparam real LATENCY_RELEASE_1_0 = 24000.0;

  // REGISTERS
  localparam logic [15:0] REG_RATE = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_ACQ_BIN_TICKS = 16'h0118;
  localparam logic [15:0] REG_PERIOD_HI = 16'h0120;
  localparam logic [15:0] REG_PERIOD_LO = 16'h0124;
  localparam logic [15:0] REG_RECIP_HI = 16'h0128;
  localparam logic [15:0] REG_RECIP_LO = 16'h012C;
  localparam logic [15:0] REG_NCO_TIME = 16'h0134;
  localparam logic [15:0] REG_NCO_SYMBOL = 16'h0138;
  localparam logic [15:0] REG_LATE_COUNT = 16'h0150;
  localparam logic [15:0] REG_RING_LATE = 16'h0160;
  localparam logic [15:0] REG_RING_OVERRUN = 16'h0164;
  localparam logic [15:0] REG_EXT_DROPPED = 16'h0168;
  localparam logic [15:0] REG_EXT_LENGTH_ERRORS = 16'h016C;
  localparam logic [15:0] REG_HISTOGRAM = 16'h1000;

  // SETTINGS
  real    clk_hi_nominal = 8.0;
  real    drift_ppm = 100.0;                             // clk_hi slow against TDC time
  real    clk_hi_period;
  real    clk_lo_period = 25.0;
  real    tdc_period = 10.0;
  real    hclk_period = 20.0;
  real    scan_period = 40.0;
  string  test_name = "throughput";
  int     seed = 1;
  int     codewords_wanted = 6;
  bit     sparse = 0;                                    // rate_switch: no background traffic
  real    decoder_interval;                              // lowest input rate, one beat per two symbols

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_hi_nominal = value;
    if ($value$plusargs("drift_ppm=%f", value)) drift_ppm = value;
    void'($value$plusargs("symbol_ps=%f", symbol_ps));
    if (!$value$plusargs("beat_ns=%f", decoder_interval)) decoder_interval = 2.0 * symbol_ps / 1000.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("codewords=%d", codewords_wanted));
    sparse = $test$plusargs("sparse");
    clk_hi_period = clk_hi_nominal * (1.0 + drift_ppm * 1.0e-6);
    symbol_ticks = symbol_ps / 10000.0 * 1024.0;
    slot_ticks = symbol_ticks / 20.0;
    grade_period = 32'($rtoi(symbol_ticks * 65536.0 + 0.5));
    grade_recip = 32'($rtoi(67108864.0 / symbol_ticks + 0.5));
    grade_bin_ticks = 32'($rtoi(slot_ticks / 64.0 * 256.0 + 0.5));
  end

  // CLOCKS
  // Edges are placed from the start time, so a period finer than the time precision holds on average.
  logic clk_hi = 0;
  logic clk_lo = 0;
  logic tdc_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  task automatic run_clock(ref logic clock, input real period, input real phase);
    longint toggles;
    toggles = 0;
    forever begin
      toggles++;
      #(phase + real'(toggles) * period / 2.0 - $realtime);
      clock = ~clock;
    end
  endtask

  initial begin
    #0.001;
    fork
      run_clock(clk_hi, clk_hi_period, 0.3 + (seed % 7) * 0.57);
      run_clock(clk_lo, clk_lo_period, 1.1 + (seed % 5) * 2.3);
      run_clock(tdc_clk, tdc_period, 0.7 + (seed % 3) * 1.41);
      run_clock(hclk, hclk_period, 2.9 + (seed % 11) * 0.73);
      run_clock(scan_clk, scan_period, 3.3);
    join_none
  end

  // DESIGN
  logic core_rst_n = 0;
  logic tdc_rst_n = 0;
  logic dec_rst_n = 0;
  logic hresetn = 0;

  logic [3:0]   tdc_valid = 0;
  wire  [3:0]   tdc_ready;
  logic [127:0] tdc_data = 0;

  wire          dec_symbol_valid;
  logic         dec_symbol_ready = 0;
  wire  [63:0]  dec_symbol_data;
  wire          dec_symbol_last;
  wire  [3:0]   dec_symbol_tag;

  logic         dec_extrinsic_valid = 0;
  wire          dec_extrinsic_ready;
  logic [31:0]  dec_extrinsic_data = 0;
  logic         dec_extrinsic_last = 0;
  logic [3:0]   dec_extrinsic_tag = 0;

  logic         hsel = 0;
  logic [15:0]  haddr = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [31:0]  hwdata = 0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [15:0]  scan_out;

  assign hready = (hreadyout !== 1'b0);

  slot_sync dut (
    .clk_hi(clk_hi), .clk_lo(clk_lo), .tdc_clk(tdc_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .tdc_rst_n(tdc_rst_n), .dec_rst_n(dec_rst_n), .hresetn(hresetn),
    .tdc_valid(tdc_valid), .tdc_ready(tdc_ready), .tdc_data(tdc_data),
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(dec_symbol_ready),
    .dec_symbol_data(dec_symbol_data), .dec_symbol_last(dec_symbol_last), .dec_symbol_tag(dec_symbol_tag),
    .dec_extrinsic_valid(dec_extrinsic_valid), .dec_extrinsic_ready(dec_extrinsic_ready),
    .dec_extrinsic_data(dec_extrinsic_data), .dec_extrinsic_last(dec_extrinsic_last),
    .dec_extrinsic_tag(dec_extrinsic_tag),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'd2), .hburst(3'd0),
    .hprot(4'b0011), .hmastlock(1'b0), .hwdata(hwdata), .hready(hready),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out));

  // RESULT
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    #(1.0);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic longint mix(longint a, longint b, longint c);
    longint h;
    h = a * 64'h9E3779B97F4A7C15 + b * 64'hBF58476D1CE4E5B9 + c * 64'h94D049BB133111EB
        + longint'(seed) * 64'h2545F4914F6CDD1D;
    h = h ^ (h >>> 31);
    h = h * 64'hD6E8FEB86659FD93;
    h = h ^ (h >>> 29);
    return h & 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  // WATCHDOG
  real time_limit = 2.0e6;

  initial begin
    #(1.0);
    while ($realtime < time_limit) #(1000.0);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
    finish_bench();
  end

  // AHB-LITE MASTER
  bit ahb_busy = 0;

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    int cycles;
    @(posedge hclk);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;

    // address phase
    #(0.2);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    cycles = 0;
    @(posedge hclk);
    while (hready !== 1'b1 && cycles <= AHB_BOUND) begin
      @(posedge hclk);
      cycles++;
    end

    // data phase
    #(0.2);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? wdata : 32'h0;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles <= AHB_BOUND);
    if (cycles > AHB_BOUND) fail($sformatf("access to 0x%04h has not ended after %0d hclk cycles", address, cycles));
    rdata = hrdata;
    error = hresp === 1'b1;
    ahb_busy = 0;
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error) fail($sformatf("read of 0x%04h ended in ERROR", address));
    else if ($isunknown(data)) fail($sformatf("read of 0x%04h returned %h", address, data));
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("write of 0x%04h ended in ERROR", address));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, data & mask, address, expected & mask));
  endtask

  task automatic poll_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, real timeout_ns,
                          string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_ns;
    do read_reg(address, data);
    while ((data & mask) != (expected & mask) && $realtime < limit);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: 0x%04h read 0x%08h within %0.0f ns", what, address, data, timeout_ns));
  endtask

  // FRONT END
  // Every lane offers one event in every tdc_clk cycle, on the traffic pixel, with a fixed latency
  // from its coarse time. Once the NCO has anchored, lanes 0 and 1 carry the stream: each symbol's
  // photon lies a quarter slot into the data slot that its value names. Lanes 2 and 3, and lanes 0
  // and 1 when no stream photon waits, carry background at a random time in the cycle.
  localparam int FRONT_END_LATENCY = 3;

  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  real    cycle_zero_time = 0.0;
  bit     front_end_on = 0;
  bit     nco_known = 0;
  bit     stream_on = 0;
  longint stream_from_cycle = 0;
  longint stream_to_cycle = 64'h7FFF_FFFF_FFFF;
  longint stream_start_tick = 0;          // absolute tick of the NCO's symbol 0
  longint stream_from_symbol = 0;         // first symbol of the current stretch that gets a photon

  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];
  longint      taken[LANES];
  longint      ready_low_cycles = 0;
  bit          ready_low_allowed = 0;

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
      taken[n] = 0;
    end

  // STREAM GRID
  // The stream runs in stretches of one rate. A stretch begins at a symbol, the tick at which that
  // symbol starts and the symbol period of its rate, and each rate switch begins a new one.
  longint grid_symbol[$];
  real    grid_tick[$];
  real    grid_period[$];
  bit     grid_low[$];
  int     stretch_offered[$];
  int     stretch_checked[$];
  int     stretch_missing[$];
  int     stretch_renumbered[$];

  function automatic void add_stretch(longint symbol, real ticks, real period, bit low);
    grid_symbol.push_back(symbol);
    grid_tick.push_back(ticks);
    grid_period.push_back(period);
    grid_low.push_back(low);
    stretch_offered.push_back(0);
    stretch_checked.push_back(0);
    stretch_missing.push_back(0);
    stretch_renumbered.push_back(0);
  endfunction

  function automatic int stretch_of(longint symbol);
    int k;
    k = grid_symbol.size() - 1;
    while (k > 0 && grid_symbol[k] > symbol) k--;
    return k;
  endfunction

  function automatic real symbol_start(longint symbol);
    int k;
    k = stretch_of(symbol);
    return grid_tick[k] + real'(symbol - grid_symbol[k]) * grid_period[k];
  endfunction

  function automatic longint symbol_at(real ticks);
    int k;
    k = grid_tick.size() - 1;
    while (k > 0 && grid_tick[k] > ticks) k--;
    return grid_symbol[k] + longint'($floor((ticks - grid_tick[k]) / grid_period[k]));
  endfunction

  function automatic int symbol_value(longint symbol);
    return int'(mix(symbol, 17, 3) % 16);
  endfunction

  function automatic longint signal_tick(longint symbol);
    int k;
    k = stretch_of(symbol);
    return longint'($floor(grid_tick[k] + real'(symbol - grid_symbol[k]) * grid_period[k]
                           + (real'(symbol_value(symbol)) + 0.25) * grid_period[k] / 20.0));
  endfunction

  function automatic logic [31:0] event_word(longint ticks);
    return {TRAFFIC_PIXEL, 18'(ticks / 1024), 10'(ticks % 1024)};
  endfunction

  function automatic longint now_ticks();
    return (tdc_cycle + coarse_origin) * 1024;
  endfunction

  function automatic real tick_time(real ticks);
    return cycle_zero_time + (ticks / 1024.0 - real'(coarse_origin)) * tdc_period;
  endfunction

  function automatic real time_ticks(real at);
    return ((at - cycle_zero_time) / tdc_period + real'(coarse_origin)) * 1024.0;
  endfunction

  // A photon waits for a free lane, which it finds at once in high-rate mode. Each offered photon
  // is kept with the stretch it was laid on.
  longint photon_ticks[$];
  longint photon_symbol[$];
  int     offered[longint];

  always @(posedge tdc_clk) begin
    longint cycle_start;
    tdc_cycle++;
    if (tdc_cycle == 1) cycle_zero_time = $realtime - tdc_period;

    for (int n = 0; n < LANES; n++) begin
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1) begin
        taken[n]++;
        slot_active[n] = 0;
      end else if (tdc_valid[n] === 1'b1 && !ready_low_allowed) begin
        ready_low_cycles++;
      end
    end

    // stream photons of this front-end cycle, in time order
    cycle_start = (tdc_cycle - FRONT_END_LATENCY + coarse_origin) * 1024;
    if (stream_on && tdc_cycle >= stream_from_cycle && tdc_cycle < stream_to_cycle) begin
      longint first;
      first = symbol_at(real'(cycle_start)) - 1;
      for (longint symbol = first; symbol <= first + 3; symbol++) begin
        longint ticks;
        ticks = signal_tick(symbol);
        if (symbol >= stream_from_symbol && ticks >= cycle_start && ticks < cycle_start + 1024) begin
          photon_ticks.push_back(ticks);
          photon_symbol.push_back(symbol);
        end
      end
    end

    // With +sparse, lanes 0 and 1 carry only the stream, lane 2 nothing and lane 3 one event in
    // every fourth cycle, so that FIFOs run empty and the safe time follows the guard.
    for (int n = 0; n < LANES; n++) begin
      if (!slot_active[n] && front_end_on) begin
        longint ticks;
        if (n < 2 && photon_ticks.size() > 0) begin
          longint symbol;
          ticks = photon_ticks.pop_front();
          symbol = photon_symbol.pop_front();
          offered[symbol] = stretch_of(symbol);
          stretch_offered[offered[symbol]]++;
          slot_active[n] = 1;
        end else if (!sparse || (n == 3 && tdc_cycle % 4 == 0)) begin
          ticks = cycle_start + longint'(mix(tdc_cycle, n, 5) % 1024);
          slot_active[n] = 1;
        end
        if (slot_active[n]) slot_data[n] = event_word(ticks);
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // DECODER, SYMBOL SIDE
  // Beats are taken at every edge, or at most one per decoder_interval ns of TDC time with at most
  // one beat of catch-up, which is a decoder running at exactly that rate.
  bit     decoder_paced = 0;
  real    next_beat_time = 0.0;
  logic [63:0] beats[$];
  int     received_tag = -1;
  int     last_tag = -1;
  int     codewords_received = 0;
  real    codeword_first_beat[$];
  real    codeword_last_beat[$];
  longint codeword_index[$];              // NCO codeword number, symbols from 3,780 times it
  longint expected_index = -1;
  int     codewords_checked = 0;
  longint symbols_checked = 0;
  bit     symbol_valid_before = 0;
  bit     symbol_ready_before = 0;
  logic [68:0] symbol_beat_before;
  real    extrinsic_latency = 2000.0;
  bit     return_extrinsics = 1;

  typedef struct {
    longint first_symbol;
    int     tag;
    real    last_beat;
    real    start_time;
  } return_job_t;

  return_job_t return_jobs[$];

  always @(posedge clk_hi) begin
    if (dec_rst_n && core_rst_n && symbol_valid_before && !symbol_ready_before) begin
      if (dec_symbol_valid !== 1'b1) fail("dec_symbol_valid fell before its beat was taken");
      else if ({dec_symbol_last, dec_symbol_tag, dec_symbol_data} !== symbol_beat_before)
        fail("symbol beat changed before it was taken");
    end
    if (dec_symbol_valid === 1'b1 && dec_symbol_ready === 1'b1 && dec_rst_n) begin
      take_beat();
      if (decoder_paced) next_beat_time = ($realtime - decoder_interval > next_beat_time ? $realtime - decoder_interval
                                          : next_beat_time) + decoder_interval;
    end
    symbol_valid_before = dec_symbol_valid === 1'b1;
    symbol_ready_before = dec_symbol_ready === 1'b1;
    symbol_beat_before = {dec_symbol_last, dec_symbol_tag, dec_symbol_data};
    dec_symbol_ready <= !decoder_paced || $realtime + clk_hi_period >= next_beat_time - 0.001;
  end

  function automatic void take_beat();
    if (beats.size() == 0) begin
      received_tag = dec_symbol_tag;
      codeword_first_beat.push_back($realtime);
    end else if (dec_symbol_tag !== 4'(received_tag)) begin
      fail($sformatf("tag changed from %0d to %0d at beat %0d", received_tag, dec_symbol_tag, beats.size() + 1));
    end
    beats.push_back(dec_symbol_data);
    if ($isunknown(dec_symbol_last)) fail("dec_symbol_last unknown");
    else if (dec_symbol_last) begin
      if (beats.size() != CODEWORD_BEATS) fail($sformatf("dec_symbol_last on beat %0d", beats.size()));
      codeword_done();
    end else if (beats.size() == CODEWORD_BEATS) begin
      fail("beat 1,890 without dec_symbol_last");
      codeword_done();
    end
  endfunction

  // The first codeword is placed by the time of its first beat, which follows its last symbol by
  // the closure delay. Every later one must be the next codeword of the NCO, and each symbol whose
  // photon was offered must hold its code (early, or several) in the slot of its value. A switch
  // keeps the number and start of the symbol in progress, so that symbol, and any photon that the
  // new stretch numbers anew, is not checked.
  function automatic void codeword_done();
    longint index;
    int     checked;
    int     mismatches;
    int     first_mismatch;
    codewords_received++;
    codeword_last_beat.push_back($realtime);
    if (last_tag >= 0 && received_tag != (last_tag + 1) % 16)
      fail($sformatf("codeword tag %0d after %0d", received_tag, last_tag));
    last_tag = received_tag;

    if (expected_index < 0) begin
      if (!nco_known) index = -1;
      else index = symbol_at(time_ticks(codeword_first_beat[codeword_first_beat.size() - 1])) / CODEWORD_SYMBOLS - 1;
      if (index < 0) fail("first codeword before the NCO was read");
    end else index = expected_index;
    expected_index = index + 1;
    codeword_index.push_back(index);

    checked = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS && index >= 0; symbol++) begin
      longint number;
      int k;
      logic [31:0] word;
      logic [1:0] code;
      number = index * CODEWORD_SYMBOLS + symbol;
      if (!offered.exists(number)) continue;
      k = stretch_of(number);
      if (k != offered[number] || (k > 0 && number == grid_symbol[k])) begin
        stretch_renumbered[offered[number]]++;
        offered.delete(number);
        continue;
      end
      offered.delete(number);
      word = symbol[0] ? beats[symbol / 2][63:32] : beats[symbol / 2][31:0];
      code = word[2 * symbol_value(number) +: 2];
      checked++;
      stretch_checked[k]++;
      if (code != 2'd1 && code != 2'd3) begin
        mismatches++;
        stretch_missing[k]++;
        if (first_mismatch < 0) first_mismatch = symbol;
      end
    end
    if (checked == CODEWORD_SYMBOLS) codewords_checked++;
    symbols_checked += checked;
    if (mismatches != 0)
      fail($sformatf("codeword %0d (tag %0d, NCO codeword %0d): %0d of %0d symbols lack their photon, the first at %0d",
                     codewords_received, received_tag, index, mismatches, checked, first_mismatch));
    note($sformatf("codeword %0d tag %0d, NCO codeword %0d, %0s, %0d symbols checked, beats from %0.0f ns after its last symbol for %0.0f ns",
                   codewords_received, received_tag, index, mismatches == 0 ? "whole" : "wrong", checked,
                   index < 0 ? 0.0 : codeword_first_beat[codeword_first_beat.size() - 1] - tick_time(symbol_start((index + 1) * CODEWORD_SYMBOLS)),
                   $realtime - codeword_first_beat[codeword_first_beat.size() - 1]));
    if (return_extrinsics) begin
      return_job_t job;
      job.first_symbol = index * CODEWORD_SYMBOLS;
      job.tag = received_tag;
      job.last_beat = $realtime;
      job.start_time = $realtime + extrinsic_latency;
      return_jobs.push_back(job);
    end
    beats.delete();
  endfunction

  // DECODER, EXTRINSIC SIDE
  // One word a clk_hi cycle, from the job's start time, with the LLRs of the symbol's value.
  localparam int LLR = 100;

  int     word_index = 0;
  longint words_sent = 0;
  int     returns_done = 0;
  real    return_turnaround[$];
  longint extrinsic_ready_low = 0;

  function automatic logic [31:0] llr_word(longint symbol);
    logic [31:0] word;
    int value;
    value = symbol_value(symbol);
    for (int b = 0; b < 4; b++) word[8 * b +: 8] = value[b] ? 8'(LLR) : 8'(-LLR);
    return word;
  endfunction

  always @(posedge clk_hi) begin
    if (dec_extrinsic_valid === 1'b1 && dec_extrinsic_ready === 1'b1) begin
      if (word_index == 0) return_turnaround.push_back($realtime - return_jobs[0].last_beat);
      words_sent++;
      word_index++;
      if (word_index == CODEWORD_SYMBOLS) begin
        void'(return_jobs.pop_front());
        word_index = 0;
        returns_done++;
      end
    end else if (dec_extrinsic_valid === 1'b1 && !ready_low_allowed) begin
      extrinsic_ready_low++;
    end

    if (return_jobs.size() > 0 && $realtime >= return_jobs[0].start_time) begin
      dec_extrinsic_valid <= 1;
      dec_extrinsic_tag <= 4'(return_jobs[0].tag);
      dec_extrinsic_last <= word_index == CODEWORD_SYMBOLS - 1;
      dec_extrinsic_data <= llr_word(return_jobs[0].first_symbol + word_index);
    end else begin
      dec_extrinsic_valid <= 0;
      dec_extrinsic_last <= 0;
    end
  end

  // SHARED STEPS
  longint late_after_anchor[LANES];

  task automatic bring_up();
    coarse_origin = longint'(mix(seed, 1, 2) % 200000);
    #(37.0 + (seed % 13) * 3.1);
    core_rst_n = 0;
    tdc_rst_n = 0;
    dec_rst_n = 0;
    hresetn = 0;
    #(100.0);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);
  endtask

  // The symbol period and reciprocal of 0.45 ns slots, and the bank's bin, before any event
  task automatic program_grade();
    write_reg(REG_PERIOD_HI, grade_period);
    write_reg(REG_RECIP_HI, grade_recip);
    write_reg(REG_ACQ_BIN_TICKS, grade_bin_ticks);
    expect_reg(REG_PERIOD_HI, grade_period, 32'h1FFF_FFFF, "PERIOD_HI");
    expect_reg(REG_RECIP_HI, grade_recip, 32'h3_FFFF, "RECIP_HI");
  endtask

  task automatic clear_histograms();
    for (int n = 0; n < LANES; n++)
      for (int b = 0; b < 16; b++) write_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRAFFIC_PIXEL + b)), 0);
  endtask

  // The anchor sits on a 4,096-tick grid with symbol 0, so the captured base time and symbol give
  // the absolute tick of symbol 0. The stream is then laid on the NCO's symbols.
  task automatic start_stream(bit photons);
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "TDC time valid");
    repeat (20) @(posedge tdc_clk);
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0]) - (longint'(symbol[15:0]) * longint'(grade_period)) / 65536;
    if (anchor % 4096 != 0) fail($sformatf("NCO base %0d at symbol %0d is not on the anchor grid", base[27:0], symbol[15:0]));
    if (symbol[27:16] != 12'(symbol[15:0] % CODEWORD_SYMBOLS))
      fail($sformatf("NCO position %0d at symbol %0d", symbol[27:16], symbol[15:0]));
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * symbol_ticks);
    stream_start_tick = expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    add_stretch(0, real'(stream_start_tick), symbol_ticks, 0);
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    nco_known = 1;
    stream_on = photons;
    for (int n = 0; n < LANES; n++) begin
      logic [31:0] late;
      read_reg(REG_LATE_COUNT + 16'(4 * n), late);
      late_after_anchor[n] = late[15:0];
    end
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0d, stream from tdc_clk cycle %0d",
                   symbol[15:0], base[27:0], stream_start_tick, stream_from_cycle));
  endtask

  task automatic wait_codewords(int count, string what);
    real limit;
    limit = $realtime + real'(count + 2) * 80000.0;
    while (codewords_received < count && $realtime < limit) #(1000.0);
    if (codewords_received < count) fail($sformatf("%s: %0d of %0d codewords", what, codewords_received, count));
  endtask

  task automatic wait_returns(int count);
    real limit;
    limit = $realtime + 200000.0;
    while (returns_done < count && $realtime < limit) #(1000.0);
    if (returns_done < count) fail($sformatf("%0d of %0d extrinsic codewords returned", returns_done, count));
  endtask

  // Events in against events out: every event a lane took is in its histogram words or its LATE_COUNT.
  task automatic check_events(bit late_allowed, string what);
    stream_to_cycle = tdc_cycle;
    front_end_on = 0;
    repeat (40) @(posedge tdc_clk);
    for (int n = 0; n < LANES; n++) begin
      longint mapped;
      logic [31:0] data;
      mapped = 0;
      for (int b = 0; b < 16; b++) begin
        read_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRAFFIC_PIXEL + b)), data);
        mapped += data;
      end
      read_reg(REG_LATE_COUNT + 16'(4 * n), data);
      note($sformatf("%s: lane %0d took %0d events, mapped %0d, late %0d (%0d before the stream)", what, n, taken[n],
                     mapped, data[15:0], late_after_anchor[n]));
      if (mapped + data[15:0] != taken[n])
        fail($sformatf("%s: lane %0d took %0d events and accounts for %0d", what, n, taken[n], mapped + data[15:0]));
      if (!late_allowed && data[15:0] != late_after_anchor[n])
        fail($sformatf("%s: lane %0d dropped %0d events at the mapper after the anchor", what, n,
                       data[15:0] - late_after_anchor[n]));
    end
  endtask

  task automatic check_counters(bit dropped_allowed, string what);
    logic [31:0] data;
    read_reg(REG_RING_LATE, data);
    note($sformatf("%s: RING_LATE %0d", what, data[15:0]));
    if (data[15:0] != 0) fail($sformatf("%s: RING_LATE %0d", what, data[15:0]));
    expect_reg(REG_RING_OVERRUN, 0, 32'hFFFF, {what, ", RING_OVERRUN"});
    expect_reg(REG_EXT_LENGTH_ERRORS, 0, 32'hFFFF, {what, ", EXT_LENGTH_ERRORS"});
    if (!dropped_allowed) expect_reg(REG_EXT_DROPPED, 0, 32'hFFFF, {what, ", EXT_DROPPED"});
  endtask

  function automatic real symbol_rate(int first, int last);
    return real'(CODEWORD_SYMBOLS * (last - first)) / ((codeword_last_beat[last] - codeword_last_beat[first]) / 1000.0);
  endfunction

  // THROUGHPUT
  task automatic test_throughput();
    real rate;
    time_limit = 200000.0 + real'(codewords_wanted) * 60000.0;
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    start_stream(1);
    wait_codewords(codewords_wanted, "throughput");
    if (codewords_received >= 2) begin
      rate = symbol_rate(0, codewords_received - 1);
      $display("FIGURE symbol_rate_msps %0.3f", rate);
      if (rate < 1.0e6 / symbol_ps * 0.999) fail($sformatf("symbols delivered at %0.3f Msymbol/s", rate));
    end else fail("fewer than two codewords for the symbol rate");
    if (codewords_checked < codewords_received - 1)
      fail($sformatf("%0d of %0d codewords checked against the stream", codewords_checked, codewords_received));
    if (ready_low_cycles != 0) fail($sformatf("tdc_ready low in %0d lane-cycles", ready_low_cycles));
    if (extrinsic_ready_low != 0) fail($sformatf("dec_extrinsic_ready low in %0d cycles", extrinsic_ready_low));
    check_events(0, "throughput");
    wait_returns(codewords_received);
    check_counters(0, "throughput");
    note($sformatf("%0d codewords received, %0d symbols checked against the stream, %0d extrinsic words returned",
                   codewords_received, symbols_checked, words_sent));
  endtask

  // DECODER BOUNDS
  // The decoder first takes beats at the grade's lowest input rate, where the stream must keep a
  // steady lag behind the ring and lose no codeword. It then takes every beat and returns each
  // codeword's extrinsics at the longest turnaround, where none may be dropped, and returns one at
  // the release 1.0 turnaround, which the grade's buffers no longer cover.
  task automatic test_decoder_bounds();
    int paced_from;
    int paced_to;
    real lag_first;
    real lag_last;
    int returned;
    real turnaround;
    real reuse;
    logic [31:0] dropped;
    logic [31:0] dropped_before;
    if (!$value$plusargs("turnaround_ns=%f", turnaround)) turnaround = LATENCY_BOUND;
    time_limit = 800000.0;
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    extrinsic_latency = 0.0;
    decoder_paced = 1;
    next_beat_time = $realtime;
    start_stream(1);

    // lowest input rate
    wait_codewords(6, "lowest input rate");
    paced_from = 1;
    paced_to = codewords_received - 1;
    lag_first = codeword_last_beat[paced_from] - tick_time(real'(signal_tick((codeword_index[paced_from] + 1) * CODEWORD_SYMBOLS)));
    lag_last = codeword_last_beat[paced_to] - tick_time(real'(signal_tick((codeword_index[paced_to] + 1) * CODEWORD_SYMBOLS)));
    note($sformatf("lowest input rate, one beat in %0.3f ns: stream %0.3f Msymbol/s, last beat %0.0f ns after its codeword's end in codeword %0d and %0.0f ns in codeword %0d",
                   decoder_interval, symbol_rate(paced_from, paced_to), lag_first, paced_from + 1, lag_last, paced_to + 1));
    if (lag_last - lag_first > 1000.0)
      fail($sformatf("the stream fell %0.0f ns further behind over %0d codewords at the lowest input rate",
                     lag_last - lag_first, paced_to - paced_from));
    check_counters(0, "lowest input rate");

    // longest turnaround, once the stream has caught up
    wait_returns(codewords_received);
    expect_reg(REG_EXT_DROPPED, 0, 32'hFFFF, "extrinsics at the lowest input rate");
    return_extrinsics = 0;
    decoder_paced = 0;
    wait_codewords(codewords_received + 2, "catching up");
    returned = returns_done;
    return_extrinsics = 1;
    extrinsic_latency = turnaround;
    wait_codewords(codewords_received + 3, "longest turnaround");
    extrinsic_latency = LATENCY_RELEASE_1_0;
    wait_codewords(codewords_received + 1, "release 1.0 turnaround");
    return_extrinsics = 0;
    wait_returns(returned + 3);
    #(1000.0);
    read_reg(REG_EXT_DROPPED, dropped_before);
    if (dropped_before[15:0] != 0)
      fail($sformatf("EXT_DROPPED %0d after extrinsics %0.0f ns after the last beat", dropped_before[15:0], turnaround));
    wait_returns(returned + 4);
    #(1000.0);
    read_reg(REG_EXT_DROPPED, dropped);
    dropped[15:0] = dropped[15:0] - dropped_before[15:0];
    reuse = return_turnaround[returned + 3] + real'(CODEWORD_SYMBOLS - dropped[15:0]) * clk_hi_period;
    note($sformatf("turnaround %0.0f ns: EXT_DROPPED %0d of %0d words, so the buffer was reused %0.0f ns after the last beat, and the longest turnaround was %0.0f ns",
                   return_turnaround[returned + 3], dropped[15:0], CODEWORD_SYMBOLS, reuse,
                   reuse - real'(CODEWORD_SYMBOLS) * clk_hi_period));
    if (dropped[15:0] == 0 || dropped[15:0] >= CODEWORD_SYMBOLS)
      fail($sformatf("EXT_DROPPED %0d after a codeword returned at the release 1.0 turnaround", dropped[15:0]));
    for (int k = returned; k < return_turnaround.size(); k++)
      note($sformatf("extrinsic codeword %0d: first word %0.0f ns after the last beat", k + 1, return_turnaround[k]));
    check_events(0, "decoder bounds");
    check_counters(1, "decoder bounds");
  endtask

  // RATE SWITCH
  // High to low and back under full traffic, at several phases of the clocks. The core clock stops
  // at each switch while events wait in the FIFOs, so none may be lost. Lanes 2 and 3 and the
  // background of lanes 0 and 1 keep every FIFO full in low-rate mode. With +sparse the FIFOs run
  // empty instead, so the ring's safe time follows TDC time less the guard through each switch,
  // while the NCO moves its grid, and lane 3's events after the switch time must still land in
  // open symbols.
  //
  // The NCO keeps the symbol number of the current TDC time across a switch, so the symbol in
  // progress keeps its number and its start, and the symbols after it follow at the new period.
  // The stream stops at the RATE write. Once the switch is done, the NCO's base time and symbol
  // give the number of the symbol in progress, and the stream goes on from the next symbol on the
  // grid that the rule gives, so that every codeword shows whether the NCO's grid is that one.
  task automatic follow_switch(bit low, string what);
    logic [31:0] base;
    logic [31:0] symbol;
    longint count;
    longint base_ticks;
    longint estimate;
    real    period;
    real    last_period;
    real    solution;
    real    residual;
    longint kept;
    int     k;

    // The core takes the new rate a few of its own cycles after CLOCK_STATUS shows the switch done.
    #(400.0);
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    period = low ? LOW_SYMBOL_TICKS : symbol_ticks;
    k = grid_symbol.size() - 1;
    last_period = grid_period[k];

    // whole symbol count and base time, near the old stretch's count 16 symbols back
    estimate = symbol_at(real'(now_ticks())) - 16;
    count = estimate + ((longint'(symbol[15:0]) - estimate) % 65536 + 65536 + 32768) % 65536 - 32768;
    estimate = now_ticks();
    base_ticks = estimate + ((longint'(base[27:0]) - estimate) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    if (symbol[27:16] != 12'(count % CODEWORD_SYMBOLS))
      fail($sformatf("%s: NCO position %0d at symbol %0d", what, symbol[27:16], count));

    // the symbol whose start the old stretch and the NCO's new base share
    solution = (real'(base_ticks) - real'(count) * period - grid_tick[k] + real'(grid_symbol[k]) * last_period)
               / (last_period - period);
    kept = longint'($floor(solution + 0.5));
    residual = real'(base_ticks) + real'(kept - count) * period - symbol_start(kept);
    add_stretch(kept, symbol_start(kept), period, low);
    stream_from_symbol = kept + 1;
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_to_cycle = 64'h7FFF_FFFF_FFFF;
    note($sformatf("%s: NCO symbol %0d at base %0d, symbol %0d kept its start at tick %0.1f, the NCO's base lies %0.1f ticks from that grid",
                   what, count, base_ticks, kept, symbol_start(kept), residual));
  endtask

  task automatic switch_rate(bit low, string what);
    logic [31:0] status;
    real limit;
    stream_to_cycle = tdc_cycle;
    write_reg(REG_RATE, 32'(low));
    limit = $realtime + 5000.0;
    do read_reg(REG_CLOCK_STATUS, status);
    while ((status[4] || status[low ? 3 : 2] !== 1'b1 || status[low ? 2 : 3] !== 1'b0) && $realtime < limit);
    if (status[4] || !status[low ? 3 : 2]) fail($sformatf("%s: switch not done within 5 us (CLOCK_STATUS 0x%03h)", what, status[11:0]));
    follow_switch(low, what);
  endtask

  // Every photon offered in a stretch must reach a checked symbol of a received codeword.
  task automatic check_stretches();
    for (int k = 0; k < grid_symbol.size(); k++) begin
      note($sformatf("stretch %0d, %0s rate from symbol %0d: %0d photons offered, %0d symbols checked, %0d lack their photon, %0d in symbols numbered anew",
                     k, grid_low[k] ? "low" : "high", grid_symbol[k], stretch_offered[k], stretch_checked[k],
                     stretch_missing[k], stretch_renumbered[k]));
      if (stretch_missing[k] != 0)
        fail($sformatf("stretch %0d at %0s rate: %0d of %0d symbols lack their photon", k, grid_low[k] ? "low" : "high",
                       stretch_missing[k], stretch_checked[k]));
      if (stretch_checked[k] < STRETCH_CHECKED_LEAST)
        fail($sformatf("stretch %0d: %0d symbols checked, fewer than %0d", k, stretch_checked[k], STRETCH_CHECKED_LEAST));
      if (stretch_checked[k] + stretch_renumbered[k] != stretch_offered[k])
        fail($sformatf("stretch %0d: %0d photons offered and %0d accounted for", k, stretch_offered[k],
                       stretch_checked[k] + stretch_renumbered[k]));
    end
  endtask

  task automatic test_rate_switch();
    longint last_symbol;
    real limit;
    time_limit = 400000.0;
    ready_low_allowed = 1;
    return_extrinsics = 0;
    bring_up();
    program_grade();
    write_reg(REG_PERIOD_LO, LOW_PERIOD);
    write_reg(REG_RECIP_LO, LOW_RECIP);
    clear_histograms();
    front_end_on = 1;
    start_stream(1);
    #(3000.0);
    for (int k = 0; k < 6; k++) begin
      switch_rate(1, $sformatf("switch %0d to low rate", k + 1));
      #(4000.0 + 1013.0 * k + (seed % 5) * 137.0);
      switch_rate(0, $sformatf("switch %0d to high rate", k + 1));
      #(3000.0 + 731.0 * k);
    end

    // the codewords that hold the last photon
    stream_to_cycle = tdc_cycle;
    last_symbol = symbol_at(real'(now_ticks()));
    limit = $realtime + 120000.0;
    while (expected_index <= last_symbol / CODEWORD_SYMBOLS && $realtime < limit) #(1000.0);
    if (expected_index <= last_symbol / CODEWORD_SYMBOLS)
      fail($sformatf("rate switch: codeword %0d, which holds symbol %0d, not received", last_symbol / CODEWORD_SYMBOLS,
                     last_symbol));
    check_stretches();
    check_events(0, "rate switch");
    check_counters(1, "rate switch");
    note($sformatf("%0d codewords received, %0d symbols checked against the stream", codewords_received, symbols_checked));
  endtask

  // RUN
  initial begin
    #(0.01);
    note($sformatf("test %s, clk_hi %0.5f ns (%0.0f ppm slow of %0.4f ns)", test_name, clk_hi_period, drift_ppm,
                   clk_hi_nominal));
    case (test_name)
      "throughput":     test_throughput();
      "decoder_bounds": test_decoder_bounds();
      "rate_switch":    test_rate_switch();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
