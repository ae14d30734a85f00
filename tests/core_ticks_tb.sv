module core_ticks_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam logic [3:0] TRACKED_PIXEL = 15;             // events that must all be mapped
  localparam logic [3:0] DROPOUT_PIXEL = 14;             // events around a dropout, which may be discarded
  localparam real MARGIN_NS = 500.0;                     // tracked events stop this long before a dropout

  // The first full measurement of the core period ends 4,096 core cycles after TDC time becomes
  // valid or the rate changes, 32.8 us at 8.0 ns. A free run that starts later tests nothing here.
  localparam real SEEDED_WINDOW_NS = 32000.0;

  // GRADE
  // 16 data and 4 guard slots of 0.45 ns make a 9.0 ns symbol of 921.6 ticks. +symbol_ps=10000 gives
  // release 1.0's symbol, for a run at its clk_hi.
  real         symbol_ps = 9000.0;
  real         symbol_ticks;
  logic [31:0] grade_period;
  logic [31:0] grade_recip;
  logic [31:0] grade_bin_ticks;

  localparam real         LOW_SYMBOL_TICKS = 4096.0;
  localparam logic [31:0] LOW_PERIOD = 32'h1000_0000;
  localparam logic [31:0] LOW_RECIP = 32'd16384;

  // REGISTERS
  localparam logic [15:0] REG_RATE = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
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
  localparam logic [15:0] REG_CORE_TICKS_HI = 16'h01E0;
  localparam logic [15:0] REG_CORE_TICKS_LO = 16'h01E4;
  localparam logic [15:0] REG_HISTOGRAM = 16'h1000;

  // SETTINGS
  real   clk_hi_nominal = 8.0;
  real   drift_ppm = 100.0;                              // clk_hi slow against TDC time
  real   clk_hi_period;
  real   clk_lo_period = 25.0;
  real   tdc_period = 10.0;
  real   hclk_period = 20.0;
  real   scan_period = 40.0;
  real   hold_ns = 100.0;                                // tdc_rst_n inside the dropout
  real   delay_ns = 2000.0;                              // from the anchor or rate change to the dropout
  real   switch_after_ns = 1000.0;                       // from tdc_rst_n to a switch in the free run
  int    window_count = 0;                               // measure_count at the edge aimed at
  bit    write_nominal = 1;                              // CORE_TICKS_HI and CORE_TICKS_LO at bring-up
  bit    hi_after_anchor = 0;                            // CORE_TICKS_HI once TDC time is valid instead
  string run = "seeded";
  int    seed = 1;

  // Nominal core periods in 1/4 ticks, as written at bring-up or else from reset
  localparam int RESET_TICKS_HI = 3690;
  localparam int RESET_TICKS_LO = 10240;
  int    nominal_ticks_hi = RESET_TICKS_HI;
  int    nominal_ticks_lo = RESET_TICKS_LO;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_hi_nominal = value;
    if ($value$plusargs("drift_ppm=%f", value)) drift_ppm = value;
    if ($value$plusargs("hold_ns=%f", value)) hold_ns = value;
    if ($value$plusargs("delay_ns=%f", value)) delay_ns = value;
    if ($value$plusargs("switch_after_ns=%f", value)) switch_after_ns = value;
    void'($value$plusargs("window_count=%d", window_count));
    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbol_ps=%f", symbol_ps));
    void'($value$plusargs("write_nominal=%d", write_nominal));
    clk_hi_period = clk_hi_nominal * (1.0 + drift_ppm * 1.0e-6);
    symbol_ticks = symbol_ps / 10000.0 * 1024.0;
    grade_period = 32'($rtoi(symbol_ticks * 65536.0 + 0.5));
    grade_recip = 32'($rtoi(67108864.0 / symbol_ticks + 0.5));
    grade_bin_ticks = 32'($rtoi(symbol_ticks / 20.0 / 64.0 * 256.0 + 0.5));
    if (write_nominal) begin
      nominal_ticks_hi = quarter_ticks(clk_hi_nominal);
      nominal_ticks_lo = quarter_ticks(clk_lo_period);
    end
  end

  // A tick is 10/1024 ns. $rtoi truncates, where a cast would round the sum a second time.
  function automatic int quarter_ticks(real period_ns);
    return $rtoi(period_ns * 4096.0 / 10.0 + 0.5);
  endfunction

  // CLOCKS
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
  wire  [63:0]  dec_symbol_data;
  wire          dec_symbol_last;
  wire  [3:0]   dec_symbol_tag;
  wire          dec_extrinsic_ready;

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
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(1'b1),
    .dec_symbol_data(dec_symbol_data), .dec_symbol_last(dec_symbol_last), .dec_symbol_tag(dec_symbol_tag),
    .dec_extrinsic_valid(1'b0), .dec_extrinsic_ready(dec_extrinsic_ready),
    .dec_extrinsic_data(32'h0), .dec_extrinsic_last(1'b0), .dec_extrinsic_tag(4'h0),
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
    if (errors == 0) $display("CORE TICKS PASS");
    else begin
      $display("%0d errors", errors);
      $error("CORE TICKS FAIL");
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
  real time_limit = 1.0e6;

  initial begin
    #(1.0);
    while ($realtime < time_limit) #(1000.0);
    fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
    finish_bench();
  end

  // AHB-LITE MASTER
  bit  ahb_busy = 0;
  real rate_write_time = 0.0;             // address phase of the last RATE write

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    int cycles;
    @(posedge hclk);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    if (write && address == REG_RATE) rate_write_time = $realtime;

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

  // STREAM GRID
  // The stream runs in stretches of one rate. A stretch begins at a symbol, the tick at which that
  // symbol starts and the symbol period of its rate. The first is laid on the NCO's anchor, and each
  // rate switch begins a new one at the symbol whose start the switch keeps.
  longint grid_symbol[$];
  real    grid_tick[$];
  real    grid_period[$];

  function automatic void add_stretch(longint symbol, real ticks, real period);
    grid_symbol.push_back(symbol);
    grid_tick.push_back(ticks);
    grid_period.push_back(period);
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

  // A symbol's photon lies a quarter slot into the data slot that its value names.
  function automatic longint signal_tick(longint symbol);
    int k;
    k = stretch_of(symbol);
    return longint'($floor(grid_tick[k] + real'(symbol - grid_symbol[k]) * grid_period[k]
                           + (real'(symbol_value(symbol)) + 0.25) * grid_period[k] / 20.0));
  endfunction

  // FRONT END
  // Every lane offers one event in every tdc_clk cycle with a fixed latency from its coarse time.
  // Lanes 0 and 1 carry the stream photons while the stream is on, and every other event is
  // background at a random time in the cycle. The front end is reset with the tdc side: it drops
  // the events that it holds and offers new ones once every lane is ready again.
  localparam int FRONT_END_LATENCY = 3;

  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  real    cycle_zero_time = 0.0;
  bit     front_end_on = 0;
  bit     front_end_wait_ready = 0;
  bit     stream_on = 0;
  bit     tracked = 1;                    // tracked pixel, else the dropout pixel
  longint stream_from_cycle = 0;
  longint stream_to_cycle = 64'h7FFF_FFFF_FFFF;
  longint stream_from_symbol = 0;

  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];
  longint      taken_tracked[LANES];
  longint      taken_dropout[LANES];
  longint      photon_ticks[$];
  longint      photon_symbol[$];
  int          offered[longint];          // symbol to the stretch that its photon was laid on

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
      taken_tracked[n] = 0;
      taken_dropout[n] = 0;
    end

  function automatic longint now_ticks();
    return (tdc_cycle + coarse_origin) * 1024;
  endfunction

  function automatic real time_ticks(real at);
    return ((at - cycle_zero_time) / tdc_period + real'(coarse_origin)) * 1024.0;
  endfunction

  always @(posedge tdc_clk) begin
    longint cycle_start;
    tdc_cycle++;
    if (tdc_cycle == 1) cycle_zero_time = $realtime - tdc_period;

    for (int n = 0; n < LANES; n++) begin
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1 && tdc_rst_n) begin
        if (slot_data[n][31:28] == TRACKED_PIXEL) taken_tracked[n]++;
        else taken_dropout[n]++;
        slot_active[n] = 0;
      end
    end

    if (!tdc_rst_n) begin
      for (int n = 0; n < LANES; n++) slot_active[n] = 0;
      photon_ticks.delete();
      photon_symbol.delete();
      front_end_wait_ready = 1;
    end else if (front_end_wait_ready && tdc_ready === 4'hF) front_end_wait_ready = 0;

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

    for (int n = 0; n < LANES; n++) begin
      if (!slot_active[n] && front_end_on && tdc_rst_n && !front_end_wait_ready) begin
        longint ticks;
        logic [3:0] pixel;
        pixel = tracked ? TRACKED_PIXEL : DROPOUT_PIXEL;
        if (n < 2 && photon_ticks.size() > 0) begin
          longint symbol;
          ticks = photon_ticks.pop_front();
          symbol = photon_symbol.pop_front();
          offered[symbol] = stretch_of(symbol);
          pixel = TRACKED_PIXEL;
        end else begin
          ticks = cycle_start + longint'(mix(tdc_cycle, n, 5) % 1024);
        end
        slot_active[n] = 1;
        slot_data[n] = {pixel, 18'(ticks / 1024), 10'(ticks % 1024)};
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // DECODER
  // Every beat is taken. A codeword's NCO number follows from the time of its first beat, which
  // comes after its last symbol closes and long before the next one ends. Each symbol whose photon
  // was offered must hold early or several in the slot of its value.
  localparam int CASES = 3;

  logic [63:0] beats[$];
  real    first_beat_time = 0.0;
  int     codewords_received = 0;
  int     codewords_whole = 0;
  longint symbols_checked = 0;
  longint symbols_missing = 0;
  longint case_from_symbol[CASES];        // first symbol offered after each case's dropout
  int     case_whole[CASES];              // whole codewords after it

  initial
    for (int c = 0; c < CASES; c++) begin
      case_from_symbol[c] = 64'h7FFF_FFFF_FFFF;
      case_whole[c] = 0;
    end

  always @(posedge clk_hi) begin
    if (dec_symbol_valid === 1'b1 && dec_rst_n && core_rst_n) begin
      if (beats.size() == 0) first_beat_time = $realtime;
      beats.push_back(dec_symbol_data);
      if ($isunknown(dec_symbol_last)) fail("dec_symbol_last unknown");
      else if (dec_symbol_last || beats.size() == CODEWORD_BEATS) begin
        if (!dec_symbol_last || beats.size() != CODEWORD_BEATS)
          fail($sformatf("codeword of %0d beats, last flag %0b", beats.size(), dec_symbol_last));
        codeword_done();
      end
    end
  end

  function automatic void codeword_done();
    longint index;
    int checked;
    int missing;
    int first_missing;
    codewords_received++;
    index = grid_symbol.size() == 0 ? -1 : symbol_at(time_ticks(first_beat_time)) / CODEWORD_SYMBOLS - 1;
    checked = 0;
    missing = 0;
    first_missing = -1;
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS && index >= 0; symbol++) begin
      longint number;
      logic [31:0] word;
      logic [1:0] code;
      number = index * CODEWORD_SYMBOLS + symbol;
      if (!offered.exists(number)) continue;
      if (stretch_of(number) != offered[number] || (offered[number] > 0 && number == grid_symbol[offered[number]])) begin
        offered.delete(number);
        continue;
      end
      offered.delete(number);
      word = symbol[0] ? beats[symbol / 2][63:32] : beats[symbol / 2][31:0];
      code = word[2 * symbol_value(number) +: 2];
      checked++;
      if (code != 2'd1 && code != 2'd3) begin
        missing++;
        if (first_missing < 0) first_missing = symbol;
      end
    end
    symbols_checked += checked;
    symbols_missing += missing;
    if (checked == CODEWORD_SYMBOLS) begin
      codewords_whole++;
      for (int c = 0; c < CASES; c++)
        if (index * CODEWORD_SYMBOLS >= case_from_symbol[c]) case_whole[c]++;
    end
    if (missing != 0)
      fail($sformatf("codeword %0d (NCO codeword %0d): %0d of %0d symbols lack their photon, the first at position %0d",
                     codewords_received, index, missing, checked, first_missing));
    note($sformatf("codeword %0d, NCO codeword %0d, %0d symbols checked, %0d lack their photon", codewords_received,
                   index, checked, missing));
    beats.delete();
  endfunction

  // NCO PROBES
  // The core period in use and the free-run estimate are read inside the NCO, so that each free run
  // is known to start on the period that the case is about, and its error is measured at the
  // return to TDC time.
  real    anchor_time = -1.0;
  int     anchors = 0;
  real    rate_time = -1.0;
  int     free_runs = 0;
  real    free_from = 0.0;
  real    free_reference = 0.0;
  int     free_ticks_in_use = 0;
  bit     free_low_at_start = 0;
  int     free_switches = 0;                  // rate changes inside the free run
  longint free_error = 0;
  real    free_lead_periods = 0.0;
  int     lead_watch = 0;
  real    lead_from = 0.0;
  real    lowest_lead = 0.0;
  real    highest_lead = 0.0;
  bit     free_running = 0;
  int     expected_ticks = -1;                // core period that the next free run must start on
  longint free_quarters = 0;                  // core periods summed into the estimate
  real    free_load_time = 0.0;               // edge at which the estimate took the last valid time
  real    free_last_edge = 0.0;
  real    previous_edge = 0.0;
  longint free_drift = 0;                     // estimate less TDC time that the core periods give
  longint switch_nco_ticks = 0;               // the NCO's own time at the last rate change
  bit     switched_in_free_run = 0;

  function automatic real rate_symbol_ticks(bit low);
    return low ? LOW_SYMBOL_TICKS : symbol_ticks;
  endfunction

  always @(posedge dut.u_symbol_nco.clk) begin
    if (core_rst_n) begin
      if (dut.u_symbol_nco.anchor === 1'b1) begin
        anchor_time = $realtime;
        anchors++;
        if (grid_symbol.size() > 0) fail("the NCO anchored anew, so its symbol count restarted");
      end
      if (dut.u_symbol_nco.rate_change === 1'b1) begin
        rate_time = $realtime;
        switched_in_free_run = dut.u_symbol_nco.free_run === 1'b1;
        switch_nco_ticks = switched_in_free_run ? longint'({dut.u_symbol_nco.free_high, dut.u_symbol_nco.free_low[15:2]})
                                              : longint'({dut.u_symbol_nco.now, 10'd0});
        if (free_running) free_switches++;
      end

      if (dut.u_symbol_nco.free_run === 1'b1 && !free_running) begin
        free_running = 1;
        free_runs++;
        free_from = $realtime;
        free_reference = anchor_time > rate_time ? anchor_time : rate_time;
        free_ticks_in_use = dut.u_symbol_nco.core_ticks;
        free_low_at_start = dut.u_symbol_nco.rate_low;
        free_switches = 0;
        free_quarters = 0;
        free_load_time = previous_edge;
      end

      // the cycle in which TDC time is valid again while the NCO still runs on the estimate
      if (free_running && dut.u_symbol_nco.now_valid === 1'b1) begin
        logic [27:0] estimate;
        logic [27:0] difference;
        estimate = {dut.u_symbol_nco.free_high, dut.u_symbol_nco.free_low[15:2]};
        difference = estimate - {dut.u_symbol_nco.now, 10'd0};
        free_error = longint'($signed(difference));
        free_drift = free_quarters / 4 - longint'((free_last_edge - free_load_time) / tdc_period * 1024.0)
                   + longint'(3.0 * (core_period(dut.u_symbol_nco.rate_low) - core_period(free_low_at_start)) / tdc_period * 1024.0);
        free_lead_periods = real'($signed(dut.u_symbol_nco.lead)) / rate_symbol_ticks(dut.u_symbol_nco.rate_low);
        free_running = 0;
        lead_watch = 2000;
        lead_from = $realtime;
        lowest_lead = 1.0e9;
        highest_lead = -1.0e9;
        report_free_run();
      end else if (lead_watch > 0 && dut.u_symbol_nco.free_run === 1'b0) begin
        real lead;
        lead = real'($signed(dut.u_symbol_nco.lead)) / rate_symbol_ticks(dut.u_symbol_nco.rate_low);
        if (lead < lowest_lead) lowest_lead = lead;
        if (lead > highest_lead) highest_lead = lead;
        lead_watch--;
        if (lead_watch == 0)
          note($sformatf("FREE RUN lead over %0.0f ns after the return: %0.2f to %0.2f periods, the NCO anchors anew beyond 64",
                         $realtime - lead_from, lowest_lead, highest_lead));
      end

      if (free_running && dut.u_symbol_nco.free_run === 1'b1) begin
        free_quarters += dut.u_symbol_nco.core_ticks;
        free_last_edge = $realtime;
      end
    end
    previous_edge = $realtime;
  end

  function automatic real core_period(bit low);
    return low ? clk_lo_period : clk_hi_period;
  endfunction

  // Quarter ticks of TDC time in one core cycle of the clock in use
  function automatic real true_core_ticks(bit low);
    return core_period(low) / tdc_period * 4096.0;
  endfunction

  function automatic void report_free_run();
    real length;
    bit low_now;
    longint magnitude;
    longint residual;
    longint slack;
    low_now = dut.u_symbol_nco.rate_low;
    length = $realtime - free_from;
    magnitude = free_error < 0 ? -free_error : free_error;
    note($sformatf("FREE RUN %0d: from %0.2f us after the last anchor or rate change for %0.0f ns, core period %0d quarter ticks against %0.1f (%+0.2f%%), estimate %0d ticks (%0.2f periods) %0s TDC time at the return, lead there %0.2f periods",
                   free_runs, (free_from - free_reference) / 1000.0, length, free_ticks_in_use,
                   true_core_ticks(free_low_at_start),
                   (real'(free_ticks_in_use) / true_core_ticks(free_low_at_start) - 1.0) * 100.0, magnitude,
                   real'(magnitude) / rate_symbol_ticks(low_now), free_error < 0 ? "behind" : "ahead of",
                   free_lead_periods));
    if (free_switches != 0)
      note($sformatf("FREE RUN %0d: %0d rate changes inside it, core period at the return %0d quarter ticks against %0.1f (%+0.2f%%)",
                     free_runs, free_switches, dut.u_symbol_nco.core_ticks, true_core_ticks(low_now),
                     (real'(dut.u_symbol_nco.core_ticks) / true_core_ticks(low_now) - 1.0) * 100.0));
    // The estimate starts from the last valid TDC time and is compared with the first one after
    // the tdc_rst_n. Each lags true time by the crossing, three core cycles and about a tdc_clk
    // cycle, so the sum allows for a change of core clock in between. The count after the
    // tdc_rst_n restarts from the coarse time of the front end's first event, which is
    // FRONT_END_LATENCY - 1 cycles old. What remains is the sampling of the count, within a
    // tdc_clk cycle and a core cycle.
    residual = free_error - free_drift + (FRONT_END_LATENCY - 1) * 1024;
    slack = 1024 + longint'(core_period(free_low_at_start | low_now) / tdc_period * 1024.0);
    note($sformatf("FREE RUN %0d: the core periods summed and the crossing give %0d ticks %0s TDC time, the estimate lies %0d ticks from that (%0d allowed)",
                   free_runs, free_drift < 0 ? -free_drift : free_drift, free_drift < 0 ? "behind" : "ahead of",
                   residual, slack));
    if (residual > slack || residual < -slack)
      fail($sformatf("free run %0d: estimate %0d ticks from TDC time, the core periods summed give %0d", free_runs,
                     free_error, free_drift));
    if (expected_ticks >= 0 && free_ticks_in_use != expected_ticks)
      fail($sformatf("free run %0d started on a core period of %0d quarter ticks, the case needs %0d", free_runs,
                     free_ticks_in_use, expected_ticks));
  endfunction

  // CORE CLOCK SOURCE
  // The last clk_hi edge of the core clock before a switch to low rate, and the time from the RATE
  // write to it, which places the switch against a measurement window.
  real last_hi_edge = 0.0;
  real switch_latency = -1.0;
  bit  span_armed = 0;
  bit  span_hit = 0;
  int  span_edges = 0;                        // clk_lo edges of the window before the rate change
  int  span_ticks = 0;
  int  span_hits[4];                          // windows ended on each clk_lo edge
  int  span_worst = 0;                        // quarter ticks

  initial for (int k = 0; k < 4; k++) span_hits[k] = 0;

  always @(posedge dut.u_clock_switch.gated_hi) last_hi_edge = $realtime;

  always @(posedge dut.u_symbol_nco.clk) begin
    if (core_rst_n && dut.u_symbol_nco.rate_low_seen === 1'b0) begin
      if (dut.u_symbol_nco.rate_change === 1'b1) begin
        switch_latency = last_hi_edge - rate_write_time;
      end else if (dut.u_clock_switch.gated_lo !== 1'b1) begin
        span_edges = 0;
      end else begin
        span_edges++;
        if (span_armed && dut.u_symbol_nco.now_valid === 1'b1 && dut.u_symbol_nco.measure_count == 12'(window_count)
            && (window_count != 0 || dut.u_symbol_nco.measure_valid === 1'b1)) begin
          int difference;
          span_hit = 1;
          span_hits[span_edges > 3 ? 3 : span_edges]++;
          span_ticks = window_count == 0 ? dut.u_symbol_nco.measure_advance : dut.u_symbol_nco.early_ticks;
          difference = span_ticks - longint'(true_core_ticks(0) + 0.5);
          if (difference < 0) difference = -difference;
          if (difference > span_worst) span_worst = difference;
          note($sformatf("WINDOW at count %0d ended on clk_lo edge %0d after the switch, before the NCO's rate change: clk_hi period %0d quarter ticks against %0.1f (%+0.2f%%), %0s",
                         window_count, span_edges, span_ticks, true_core_ticks(0),
                         (real'(span_ticks) / true_core_ticks(0) - 1.0) * 100.0,
                         window_count == 0 ? "taken" : dut.u_symbol_nco.early_off === 1'b1 ? "taken as early estimate"
                                                                                           : "within 64 of the period in use"));
        end
      end
    end
  end

  // SHARED STEPS
  longint late_at_stream[LANES];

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

  task automatic program_grade();
    write_reg(REG_PERIOD_HI, grade_period);
    write_reg(REG_RECIP_HI, grade_recip);
    write_reg(REG_ACQ_BIN_TICKS, grade_bin_ticks);
    write_reg(REG_PERIOD_LO, LOW_PERIOD);
    write_reg(REG_RECIP_LO, LOW_RECIP);
    if (write_nominal) begin
      if (!hi_after_anchor) write_reg(REG_CORE_TICKS_HI, nominal_ticks_hi);
      write_reg(REG_CORE_TICKS_LO, nominal_ticks_lo);
    end
    note($sformatf("nominal core periods %0d and %0d quarter ticks, %0s", nominal_ticks_hi, nominal_ticks_lo,
                   !write_nominal ? "left at reset" : hi_after_anchor ? "CORE_TICKS_HI written after the anchor"
                                                                      : "written at bring-up"));
  endtask

  // The write lands after the first measurement window has started and before the early estimate
  // at 256 cycles. clk_hi is not yet measured, so the NCO must take the new value at once.
  task automatic write_hi_after_anchor();
    int count;
    write_reg(REG_CORE_TICKS_HI, nominal_ticks_hi);
    repeat (4) @(posedge hclk);
    count = dut.u_symbol_nco.measure_count;
    note($sformatf("NOMINAL WRITE: CORE_TICKS_HI %0d written %0.0f ns after the anchor, %0d core cycles into the first measurement, the NCO counts %0d quarter ticks a core cycle",
                   nominal_ticks_hi, $realtime - anchor_time, count, dut.u_symbol_nco.core_ticks));
    if (dut.u_symbol_nco.now_valid !== 1'b1 || dut.u_symbol_nco.measure_valid !== 1'b1 || count >= 256)
      fail($sformatf("CORE_TICKS_HI written outside the first measurement before the early estimate, at count %0d", count));
    if (dut.u_symbol_nco.core_ticks !== 16'(nominal_ticks_hi))
      fail($sformatf("CORE_TICKS_HI written after the anchor: the NCO counts %0d quarter ticks a core cycle, expected %0d",
                     dut.u_symbol_nco.core_ticks, nominal_ticks_hi));
  endtask

  task automatic clear_histograms();
    for (int n = 0; n < LANES; n++)
      for (int b = 0; b < 16; b++) begin
        write_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRACKED_PIXEL + b)), 0);
        write_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * DROPOUT_PIXEL + b)), 0);
      end
  endtask

  // NCO base time and symbol, unwound near the reference's count 16 symbols behind TDC time
  task automatic read_nco(output longint count, output longint base_ticks);
    logic [31:0] base;
    logic [31:0] symbol;
    longint estimate;
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    estimate = symbol_at(real'(now_ticks())) - 16;
    count = estimate + ((longint'(symbol[15:0]) - estimate) % 65536 + 65536 + 32768) % 65536 - 32768;
    estimate = now_ticks();
    base_ticks = estimate + ((longint'(base[27:0]) - estimate) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    if (symbol[27:16] != 12'(count % CODEWORD_SYMBOLS))
      fail($sformatf("NCO position %0d at symbol %0d", symbol[27:16], count));
  endtask

  // The anchor sits on a 4,096-tick grid with symbol 0, so the base time and symbol give the tick of
  // symbol 0, and the stream is laid on the NCO's symbols from there.
  bit rate_is_low = 0;

  function automatic logic [31:0] rate_period(bit low);
    return low ? LOW_PERIOD : grade_period;
  endfunction

  task automatic lay_grid();
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "TDC time valid");
    repeat (20) @(posedge tdc_clk);
    read_grid();
    read_late_counts();
  endtask

  task automatic read_grid();
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    longint start_tick;
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0]) - (longint'(symbol[15:0]) * longint'(rate_period(rate_is_low))) / 65536;
    if (anchor % 4096 != 0) fail($sformatf("NCO base %0d at symbol %0d is not on the anchor grid", base[27:0], symbol[15:0]));
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * rate_symbol_ticks(rate_is_low));
    start_tick = expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    add_stretch(0, real'(start_tick), rate_symbol_ticks(rate_is_low));
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0d", symbol[15:0], base[27:0], start_tick));
  endtask

  task automatic read_late_counts();
    for (int n = 0; n < LANES; n++) begin
      logic [31:0] late;
      read_reg(REG_LATE_COUNT + 16'(4 * n), late);
      late_at_stream[n] = late[15:0];
    end
  endtask

  task automatic start_stream();
    lay_grid();
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_on = 1;
  endtask

  // RATE SWITCH
  // The stream stops at the RATE write. Once the switch is done, the NCO's base time and symbol give
  // the symbol in progress at the switch, which keeps its start, and the stream goes on from the next
  // symbol on the new period.
  longint switch_count = 0;
  longint switch_base = 0;

  task automatic switch_rate(bit low, string what, bit resume = 1);
    logic [31:0] status;
    real limit;
    longint count;
    longint base_ticks;
    real period;
    real last_period;
    real solution;
    real residual;
    longint kept;
    longint true_ticks;
    longint nco_ticks;
    longint nco_symbol;
    int k;
    stream_to_cycle = tdc_cycle;
    write_reg(REG_RATE, 32'(low));
    limit = $realtime + 5000.0;
    do read_reg(REG_CLOCK_STATUS, status);
    while ((status[4] || status[low ? 3 : 2] !== 1'b1 || status[low ? 2 : 3] !== 1'b0) && $realtime < limit);
    if (status[4] || !status[low ? 3 : 2]) fail($sformatf("%s: switch not done within 5 us (CLOCK_STATUS 0x%03h)", what, status[11:0]));

    #(400.0);
    read_nco(count, base_ticks);
    switch_count = count;
    switch_base = base_ticks;
    period = low ? LOW_SYMBOL_TICKS : symbol_ticks;
    k = grid_symbol.size() - 1;
    last_period = grid_period[k];
    solution = (real'(base_ticks) - real'(count) * period - grid_tick[k] + real'(grid_symbol[k]) * last_period)
               / (last_period - period);
    kept = longint'($floor(solution + 0.5));

    // The symbol kept is the one in progress at the NCO's own time of the rate change, which is
    // the free-run estimate inside a free run. Its offset from true TDC time is only reported.
    true_ticks = longint'(time_ticks(rate_time));
    nco_ticks = true_ticks + ((switch_nco_ticks - true_ticks) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    nco_symbol = symbol_at(real'(nco_ticks));
    note($sformatf("%s: rate change %0s, symbol %0d in progress at the NCO's time %0d, %0d at TDC time %0d, symbol %0d kept",
                   what, switched_in_free_run ? "in a free run" : "on TDC time", nco_symbol, nco_ticks,
                   symbol_at(real'(true_ticks)), true_ticks, kept));
    if (kept != nco_symbol && symbol_at(real'(nco_ticks) + 2.0) != kept && symbol_at(real'(nco_ticks) - 2.0) != kept)
      fail($sformatf("%s: symbol %0d kept its start, the symbol in progress at the NCO's time of the switch is %0d",
                     what, kept, nco_symbol));
    add_stretch(kept, symbol_start(kept), period);
    residual = real'(base_ticks) + real'(kept - count) * period - symbol_start(kept);
    note($sformatf("%s: NCO symbol %0d at base %0d, symbol %0d keeps its start at tick %0.1f, the base lies %0.1f ticks from that grid",
                   what, count, base_ticks, kept, symbol_start(kept), residual));
    if (residual > 2.0 || residual < -2.0) fail($sformatf("%s: NCO base %0.1f ticks off the grid of the switch", what, residual));
    rate_is_low = low;
    if (resume) begin
      stream_from_symbol = kept + 1;
      stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
      stream_to_cycle = 64'h7FFF_FFFF_FFFF;
    end
  endtask

  // DROPOUT WITH A RESET OF THE TDC SIDE
  // Tracked events and photons stop before the request, so that none is in a FIFO when the core
  // discards the FIFOs, and start again once the discard has ended at the tdc side. The NCO must
  // come back on the grid that it left, with the same symbol count.
  int free_runs_before = 0;
  bit first_window_only = 1;

  task automatic stop_tracking();
    stream_to_cycle = tdc_cycle;
    tracked = 0;
    #(MARGIN_NS);
  endtask

  // At low rate the dropout waits for a complete codeword to leave the ring, which takes up to
  // 1,890 core cycles of 25 ns.
  task automatic enter_dropout(string what);
    write_reg(REG_CONTROL, 32'h1);
    poll_reg(REG_STATUS, 32'h1, 32'h1, 60000.0, {what, ", dropout in effect"});
  endtask

  task automatic reset_tdc_side(string what);
    free_runs_before = free_runs;
    tdc_rst_n = 0;
    #(hold_ns);
    tdc_rst_n = 1;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, {what, ", TDC time valid again"});
  endtask

  task automatic leave_dropout(int index, string what, longint count_before, longint base_before);
    longint count_after;
    longint base_after;
    real expected;
    #(300.0);
    write_reg(REG_CONTROL, 32'h0);
    poll_reg(REG_STATUS, 32'h1, 32'h0, 20000.0, {what, ", dropout ended"});
    #(MARGIN_NS);
    if (free_runs != free_runs_before + 1)
      fail($sformatf("%s: %0d free runs of the NCO, expected one", what, free_runs - free_runs_before));
    else if (first_window_only && free_from - free_reference > SEEDED_WINDOW_NS)
      fail($sformatf("%s: free run %0.0f ns after the last anchor or rate change, not within the first measurement",
                     what, free_from - free_reference));

    read_nco(count_after, base_after);
    expected = real'(base_before) + real'(count_after - count_before) * real'(rate_period(rate_is_low)) / 65536.0;
    note($sformatf("%s: NCO symbol %0d at base %0d before, %0d at %0d after, %0.1f ticks from its grid", what,
                   count_before, base_before, count_after, base_after, real'(base_after) - expected));
    if (real'(base_after) - expected > 1.5 || real'(base_after) - expected < -1.5)
      fail($sformatf("%s: NCO base %0.1f ticks off the grid that it left", what, real'(base_after) - expected));
    if (real'(base_after) - symbol_start(count_after) > 2.0 || real'(base_after) - symbol_start(count_after) < -2.0)
      fail($sformatf("%s: NCO symbol %0d at tick %0d, the stream's grid gives %0.1f", what, count_after, base_after,
                     symbol_start(count_after)));

    tracked = 1;
    stream_from_symbol = symbol_at(real'(now_ticks()));
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_to_cycle = 64'h7FFF_FFFF_FFFF;
    case_from_symbol[index] = stream_from_symbol + 64;
  endtask

  task automatic dropout_with_tdc_reset(int index, string what);
    longint count_before;
    longint base_before;
    stop_tracking();
    read_nco(count_before, base_before);
    enter_dropout(what);
    #(200.0);
    reset_tdc_side(what);
    leave_dropout(index, what, count_before, base_before);
  endtask

  // The switch is asked for inside the dropout, and the tdc side is reset as soon as the NCO has
  // been read on the new grid.
  task automatic switch_in_dropout(int index, string what, bit low = 0);
    stop_tracking();
    enter_dropout(what);
    switch_rate(low, what, 0);
    reset_tdc_side(what);
    leave_dropout(index, what, switch_count, switch_base);
  endtask

  // The switch is asked for switch_after_ns into a tdc_rst_n of hold_ns, so that the NCO changes
  // rate while it runs on core cycles.
  task automatic switch_in_free_run(int index, string what, bit low);
    bit in_free_run;
    stop_tracking();
    enter_dropout(what);
    #(200.0);
    free_runs_before = free_runs;
    in_free_run = 0;
    tdc_rst_n = 0;
    fork
      begin
        #(hold_ns);
        tdc_rst_n = 1;
      end
      begin
        #(switch_after_ns);
        switch_rate(low, what, 0);
        in_free_run = switched_in_free_run;
      end
    join
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, {what, ", TDC time valid again"});
    if (!in_free_run) fail($sformatf("%s: the NCO changed rate outside the free run", what));
    leave_dropout(index, what, switch_count, switch_base);
  endtask

  // The RATE write is placed so that the measurement window aimed at ends on clk_lo edge
  // edge_aimed of the core clock, while the NCO still counts in clk_hi periods. The write lands on an
  // hclk edge, so the placement is off by up to about two clk_hi cycles and may miss.
  task automatic aim_switch(string what, int edge_aimed);
    int count;
    int edges;
    real from;
    real target;
    if (switch_latency < 0.0) fail("no switch to low rate has been timed yet");
    @(posedge dut.u_symbol_nco.clk);
    from = $realtime;
    #(0.1);
    count = dut.u_symbol_nco.measure_count;
    edges = (window_count - count + 4096) % 4096 + 1;
    target = from + real'(edges - edge_aimed) * clk_hi_period - switch_latency;
    while (target < $realtime + 300.0) begin
      edges += 4096;
      target = from + real'(edges - edge_aimed) * clk_hi_period - switch_latency;
    end
    #(target - 10.0 - $realtime);
    span_armed = 1;
    switch_rate(1, what);
    span_armed = 0;
    note($sformatf("%s: window aimed at clk_lo edge %0d, last clk_hi edge %0.1f cycles from the one aimed at", what,
                   edge_aimed, (last_hi_edge - from) / clk_hi_period - real'(edges - edge_aimed)));
  endtask

  task automatic wait_whole_codeword(int index, string what);
    real limit;
    limit = $realtime + 3.0 * real'(CODEWORD_SYMBOLS) * rate_symbol_ticks(rate_is_low) / 1024.0 * tdc_period;
    while (case_whole[index] == 0 && $realtime < limit) #(1000.0);
    if (case_whole[index] == 0) fail($sformatf("%s: no whole codeword received after the dropout", what));
  endtask

  // Every tracked event is in its lane's histogram, and no lane dropped one at the mapper.
  task automatic check_events();
    stream_on = 0;
    front_end_on = 0;
    repeat (60) @(posedge tdc_clk);
    for (int n = 0; n < LANES; n++) begin
      longint mapped_tracked;
      longint mapped_dropout;
      logic [31:0] data;
      mapped_tracked = 0;
      mapped_dropout = 0;
      for (int b = 0; b < 16; b++) begin
        read_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRACKED_PIXEL + b)), data);
        mapped_tracked += data;
        read_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * DROPOUT_PIXEL + b)), data);
        mapped_dropout += data;
      end
      read_reg(REG_LATE_COUNT + 16'(4 * n), data);
      note($sformatf("lane %0d took %0d tracked events, mapped %0d, late %0d (%0d before the stream); %0d around the dropouts, mapped %0d",
                     n, taken_tracked[n], mapped_tracked, data[15:0], late_at_stream[n], taken_dropout[n], mapped_dropout));
      if (mapped_tracked + late_at_stream[n] != taken_tracked[n])
        fail($sformatf("lane %0d took %0d tracked events and mapped %0d", n, taken_tracked[n],
                       mapped_tracked + late_at_stream[n]));
      if (data[15:0] != late_at_stream[n])
        fail($sformatf("lane %0d dropped %0d events at the mapper after the anchor", n, data[15:0] - late_at_stream[n]));
      if (mapped_dropout > taken_dropout[n])
        fail($sformatf("lane %0d mapped %0d events around the dropouts of %0d taken", n, mapped_dropout, taken_dropout[n]));
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    read_reg(REG_RING_LATE, data);
    note($sformatf("RING_LATE %0d", data[15:0]));
    if (data[15:0] != 0) fail($sformatf("RING_LATE %0d", data[15:0]));
    read_reg(REG_RING_OVERRUN, data);
    if (data[15:0] != 0) fail($sformatf("RING_OVERRUN %0d", data[15:0]));
  endtask

  task automatic wait_after(real from, real length);
    if (from + length > $realtime) #(from + length - $realtime);
  endtask

  // SEEDED CASES
  // A dropout with a tdc_rst_n of hold_ns delay_ns after the NCO's anchor, another delay_ns after a
  // switch from low to high rate, and a third at once after a switch to high rate made inside the
  // dropout.
  task automatic seeded_cases();
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    start_stream();
    wait_after(anchor_time, delay_ns);
    dropout_with_tdc_reset(0, "after the core reset");
    wait_whole_codeword(0, "after the core reset");

    switch_rate(1, "to low rate");
    #(5000.0);
    switch_rate(0, "to high rate");
    wait_after(rate_time, delay_ns);
    dropout_with_tdc_reset(1, "after the switch to high rate");
    wait_whole_codeword(1, "after the switch to high rate");

    switch_rate(1, "to low rate again");
    #(3000.0);
    switch_in_dropout(2, "switch to high rate in the dropout");
    wait_whole_codeword(2, "switch to high rate in the dropout");
  endtask

  // NOMINAL PERIOD AFTER A CORE RESET
  // The dropout is in effect before the front end starts, so that TDC time first becomes valid
  // inside it and the tdc_rst_n comes delay_ns after the anchor, before the early estimate at 256
  // core cycles. The stream starts after the dropout on the grid laid at the anchor. With
  // hi_after_anchor, CORE_TICKS_HI still holds its reset value at the anchor and is written just
  // after it, so the free run must count on the written period.
  task automatic restart_case();
    longint count_before;
    longint base_before;
    expected_ticks = nominal_ticks_hi;
    bring_up();
    program_grade();
    clear_histograms();
    tracked = 0;
    enter_dropout("dropout before TDC time");
    front_end_on = 1;
    wait (anchor_time > 0.0);
    if (hi_after_anchor) write_hi_after_anchor();
    #(200.0);
    read_grid();
    stream_on = 1;
    stream_to_cycle = tdc_cycle;
    read_nco(count_before, base_before);
    note($sformatf("NCO read %0.0f ns after its anchor", $realtime - anchor_time));
    wait_after(anchor_time, delay_ns);
    reset_tdc_side("free run after the core reset");
    read_late_counts();
    leave_dropout(0, "free run after the core reset", count_before, base_before);
    wait_whole_codeword(0, "free run after the core reset");
  endtask

  // FIRST SWITCH TO A CLOCK NOT YET MEASURED
  // To high rate: the core goes to low rate before TDC time is valid, so clk_hi is never measured
  // before the switch back. To low rate: the first switch after the core reset. Either switch is
  // made inside a dropout and followed at once by the tdc_rst_n.
  task automatic unmeasured_case(bit low);
    expected_ticks = low ? nominal_ticks_lo : nominal_ticks_hi;
    bring_up();
    program_grade();
    clear_histograms();
    if (!low) begin
      write_reg(REG_RATE, 32'h1);
      poll_reg(REG_CLOCK_STATUS, 32'h1C, 32'h08, 5000.0, "switch to low rate before TDC time");
      rate_is_low = 1;
    end
    front_end_on = 1;
    start_stream();
    #(delay_ns);
    switch_in_dropout(0, low ? "first switch to low rate in the dropout" : "first switch to high rate in the dropout", low);
    wait_whole_codeword(0, "first switch to a clock not yet measured");
  endtask

  // MEASUREMENT WINDOW ACROSS A SWITCH
  // A first switch to low rate times the RATE write. Later switches aim the window at count
  // window_count (0 for the end of a 4,096-cycle window, 256 for the early estimate) between the
  // core clock's switch and the NCO's rate change, until one lands there. The period kept for
  // clk_hi is then the wrong one, and a switch back to high rate inside a dropout runs the free
  // run on it.
  task automatic window_case();
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    start_stream();
    #(2000.0);
    switch_rate(1, "to low rate, timing the switch");
    #(2000.0);
    switch_rate(0, "back to high rate");
    for (int attempt = 1; attempt <= 12 && (span_hits[1] == 0 || span_hits[2] == 0 || span_hits[3] == 0); attempt++) begin
      span_hit = 0;
      aim_switch($sformatf("to low rate, attempt %0d", attempt), (attempt - 1) % 3 + 1);
      if (span_hits[1] == 0 || span_hits[2] == 0 || span_hits[3] == 0) begin
        #(2000.0);
        switch_rate(0, "back to high rate");
      end
    end
    note($sformatf("WINDOW at count %0d ended on clk_lo edges 1, 2 and 3 in %0d, %0d and %0d switches, at most %0d quarter ticks from the true clk_hi period",
                   window_count, span_hits[1], span_hits[2], span_hits[3], span_worst));
    if (span_hits[1] == 0 && span_hits[2] == 0 && span_hits[3] == 0)
      fail($sformatf("no window at count %0d ended between the switch and the rate change in 12 switches", window_count));
    if (!rate_is_low) switch_rate(1, "to low rate");
    expected_ticks = dut.u_symbol_nco.core_ticks_other;
    note($sformatf("clk_hi period kept across the switch: %0d quarter ticks against %0.1f (%+0.2f%%)", expected_ticks,
                   true_core_ticks(0), (real'(expected_ticks) / true_core_ticks(0) - 1.0) * 100.0));
    #(3000.0);
    switch_in_dropout(0, "switch to high rate in the dropout after the window");
    wait_whole_codeword(0, "switch to high rate in the dropout after the window");
  endtask

  // RATE SWITCH IN A FREE RUN
  // From high to low rate and back, each switch made switch_after_ns into a tdc_rst_n.
  task automatic free_run_switch_case();
    first_window_only = 0;
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    start_stream();
    wait_after(anchor_time, delay_ns);
    switch_in_free_run(0, "switch to low rate in a free run", 1);
    wait_whole_codeword(0, "switch to low rate in a free run");
    switch_in_free_run(1, "switch to high rate in a free run", 0);
    wait_whole_codeword(1, "switch to high rate in a free run");
  endtask

  // NOMINAL PERIOD REGISTERS
  // Both read their reset values, hold what is written, and feed the NCO while the clock in use is
  // unmeasured. The words on either side of them are not in the map.
  task automatic expect_reg(logic [15:0] address, int expected, string what);
    logic [31:0] data;
    read_reg(address, data);
    note($sformatf("%s: 0x%04h reads 0x%08h", what, address, data));
    if (data[15:0] !== 16'(expected))
      fail($sformatf("%s: 0x%04h reads %0d, expected %0d", what, address, data[15:0], expected));
  endtask

  task automatic expect_nco_ticks(int expected, string what);
    repeat (4) @(posedge hclk);
    if (dut.u_symbol_nco.now_valid !== 1'b0) fail($sformatf("%s: TDC time is valid, so the NCO may have measured", what));
    if (dut.u_symbol_nco.core_ticks !== 16'(expected))
      fail($sformatf("%s: the NCO counts %0d quarter ticks a core cycle, expected %0d", what, dut.u_symbol_nco.core_ticks,
                     expected));
  endtask

  task automatic register_case();
    logic [15:0] unmapped[2] = '{16'h01DC, 16'h01E8};
    logic [31:0] data;
    bit error;
    bring_up();
    expect_reg(REG_CORE_TICKS_HI, RESET_TICKS_HI, "after reset");
    expect_reg(REG_CORE_TICKS_LO, RESET_TICKS_LO, "after reset");
    expect_nco_ticks(RESET_TICKS_HI, "clk_hi after reset");

    foreach (unmapped[k]) begin
      ahb_transfer(1, unmapped[k], 32'hFFFF_FFFF, data, error);
      if (!error) fail($sformatf("write of 0x%04h ended OKAY, the map does not list it", unmapped[k]));
      ahb_transfer(0, unmapped[k], 0, data, error);
      if (!error) fail($sformatf("read of 0x%04h ended OKAY with 0x%08h, the map does not list it", unmapped[k], data));
      else note($sformatf("0x%04h: write and read ended in ERROR", unmapped[k]));
    end
    expect_reg(REG_CORE_TICKS_HI, RESET_TICKS_HI, "after the unmapped writes");
    expect_reg(REG_CORE_TICKS_LO, RESET_TICKS_LO, "after the unmapped writes");

    write_reg(REG_CORE_TICKS_HI, 32'h0000_5A3C);
    write_reg(REG_CORE_TICKS_LO, 32'h0000_A5C3);
    expect_reg(REG_CORE_TICKS_HI, 16'h5A3C, "written");
    expect_reg(REG_CORE_TICKS_LO, 16'hA5C3, "written");
    write_reg(REG_CORE_TICKS_HI, 32'h0000_A5C3);
    write_reg(REG_CORE_TICKS_LO, 32'h0000_5A3C);
    expect_reg(REG_CORE_TICKS_HI, 16'hA5C3, "written");
    expect_reg(REG_CORE_TICKS_LO, 16'h5A3C, "written");

    write_reg(REG_CORE_TICKS_HI, quarter_ticks(clk_hi_nominal));
    write_reg(REG_CORE_TICKS_LO, quarter_ticks(clk_lo_period));
    expect_reg(REG_CORE_TICKS_HI, quarter_ticks(clk_hi_nominal), "written at bring-up");
    expect_reg(REG_CORE_TICKS_LO, quarter_ticks(clk_lo_period), "written at bring-up");
    expect_nco_ticks(quarter_ticks(clk_hi_nominal), "clk_hi written");
    write_reg(REG_RATE, 32'h1);
    poll_reg(REG_CLOCK_STATUS, 32'h1C, 32'h08, 5000.0, "switch to low rate");
    expect_nco_ticks(quarter_ticks(clk_lo_period), "clk_lo written");
  endtask

  // RUN
  initial begin
    #(0.01);
    note($sformatf("%0s: clk_hi %0.5f ns (%0.0f ppm slow of %0.4f ns), tdc_rst_n %0.0f ns, dropout %0.0f ns after the core reset or switch",
                   run, clk_hi_period, drift_ppm, clk_hi_nominal, hold_ns, delay_ns));
    time_limit = 600000.0 + 4.0 * hold_ns;
    case (run)
      "seeded": seeded_cases();
      "restart": restart_case();
      "late_nominal": begin
        hi_after_anchor = 1;
        restart_case();
      end
      "unmeasured_high": unmeasured_case(0);
      "unmeasured_low": begin
        time_limit = 1.5e6 + 4.0 * hold_ns;
        unmeasured_case(1);
      end
      "window": begin
        time_limit = 1.5e6 + 4.0 * hold_ns;
        window_case();
      end
      "free_run_switch": begin
        time_limit = 2.0e6 + 8.0 * hold_ns;
        free_run_switch_case();
      end
      "registers": begin
        register_case();
        finish_bench();
      end
      default: fail($sformatf("no run %0s", run));
    endcase

    check_events();
    check_counters();
    note($sformatf("%0d codewords received, %0d whole, %0d symbols checked against the stream, %0d lack their photon, %0d anchors",
                   codewords_received, codewords_whole, symbols_checked, symbols_missing, anchors));
    finish_bench();
  end

endmodule
