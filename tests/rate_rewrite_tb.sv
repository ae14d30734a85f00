module rate_rewrite_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam logic [3:0] TRACKED_PIXEL = 15;

  // GRADE
  // 16 data and 4 guard slots of 0.5 ns make release 1.0's 10 ns symbol of 1,024 ticks, for a run at
  // its clk_hi. +symbol_ps=9000 gives the 125 MHz grade's 921.6 ticks.
  real         symbol_ps = 10000.0;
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
  // The second RATE write follows the first by 0 to 80 ns, or comes 0 to 300 ns after CLOCK_STATUS
  // bit 4 has fallen, in steps of step_ns. An hresetn then meets each of reset_ns after the NCO's
  // rate change to low.
  real   clk_hi_nominal = 9.009;
  real   drift_ppm = 100.0;                              // clk_hi slow against TDC time
  real   clk_hi_period;
  real   clk_lo_period = 25.0;
  real   tdc_period = 10.0;
  real   hclk_period = 20.0;
  real   scan_period = 40.0;
  real   step_ns = 10.0;
  real   reset_ns[$] = '{20.0, 100.0, 200.0, 300.0};
  int    seed = 1;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_hi_nominal = value;
    if ($value$plusargs("drift_ppm=%f", value)) drift_ppm = value;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("step_ns=%f", value)) step_ns = value;
    void'($value$plusargs("symbol_ps=%f", symbol_ps));
    clk_hi_period = clk_hi_nominal * (1.0 + drift_ppm * 1.0e-6);
    symbol_ticks = symbol_ps / 10000.0 * 1024.0;
    grade_period = 32'($rtoi(symbol_ticks * 65536.0 + 0.5));
    grade_recip = 32'($rtoi(67108864.0 / symbol_ticks + 0.5));
    grade_bin_ticks = 32'($rtoi(symbol_ticks / 20.0 / 64.0 * 256.0 + 0.5));
  end

  // A tick is 10/1024 ns.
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
    if (errors == 0) begin
      $display("RATE REWRITE PASS");
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $error("RATE REWRITE FAIL");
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
  longint stream_from_cycle = 0;
  longint stream_to_cycle = 64'h7FFF_FFFF_FFFF;
  longint stream_from_symbol = 0;

  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];
  longint      taken[LANES];
  longint      photon_ticks[$];
  longint      photon_symbol[$];
  int          offered[longint];          // symbol to the stretch that its photon was laid on

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
      taken[n] = 0;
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
        taken[n]++;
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
        if (n < 2 && photon_ticks.size() > 0) begin
          longint symbol;
          ticks = photon_ticks.pop_front();
          symbol = photon_symbol.pop_front();
          offered[symbol] = stretch_of(symbol);
        end else begin
          ticks = cycle_start + longint'(mix(tdc_cycle, n, 5) % 1024);
        end
        slot_active[n] = 1;
        slot_data[n] = {TRACKED_PIXEL, 18'(ticks / 1024), 10'(ticks % 1024)};
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // DECODER
  // Every beat is taken. A codeword's NCO number follows from the time of its first beat, which
  // comes after its last symbol closes and long before the next one ends. Each symbol whose photon
  // was offered must hold early or several in the slot of its value.
  logic [63:0] beats[$];
  real    first_beat_time = 0.0;
  int     codewords_received = 0;
  int     codewords_whole = 0;
  longint symbols_checked = 0;
  longint symbols_missing = 0;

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
    if (checked == CODEWORD_SYMBOLS) codewords_whole++;
    if (missing != 0)
      fail($sformatf("codeword %0d (NCO codeword %0d): %0d of %0d symbols lack their photon, the first at position %0d",
                     codewords_received, index, missing, checked, first_missing));
    note($sformatf("codeword %0d, NCO codeword %0d, %0d symbols checked, %0d lack their photon", codewords_received,
                   index, checked, missing));
    beats.delete();
  endfunction

  // NCO PROBES
  // Each rate change is taken with the NCO's own time of it, which the kept symbol depends on, and
  // with the number of core clock edges since the core clock changed to the clock of the new rate.
  localparam int RATE_EDGES_MAX = 6;

  real    anchor_time = -1.0;
  int     anchors = 0;
  bit     grid_laid = 0;
  bit     on_lo_edge = 0;
  int     source_edges = 0;
  longint change_ticks[$];
  bit     change_low[$];
  int     change_edges[$];
  int     edges_most = 0;

  always @(posedge dut.u_symbol_nco.clk) begin
    if (core_rst_n) begin
      if ((dut.u_clock_switch.gated_lo === 1'b1) != on_lo_edge) begin
        on_lo_edge = dut.u_clock_switch.gated_lo === 1'b1;
        source_edges = 0;
      end
      source_edges++;
      if (dut.u_symbol_nco.anchor === 1'b1) begin
        anchor_time = $realtime;
        anchors++;
        if (grid_laid) fail("the NCO anchored anew, so its symbol count restarted");
      end
      if (dut.u_symbol_nco.rate_change === 1'b1) begin
        change_ticks.push_back(longint'({dut.u_symbol_nco.now, 10'd0}));
        change_low.push_back(dut.u_symbol_nco.rate_low === 1'b1);
        change_edges.push_back(on_lo_edge == (dut.u_symbol_nco.rate_low === 1'b1) ? source_edges : -1);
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
    write_reg(REG_CORE_TICKS_HI, quarter_ticks(clk_hi_nominal));
    write_reg(REG_CORE_TICKS_LO, quarter_ticks(clk_lo_period));
  endtask

  task automatic clear_histograms();
    for (int n = 0; n < LANES; n++)
      for (int b = 0; b < 16; b++) write_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRACKED_PIXEL + b)), 0);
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
    base_ticks = unwind(longint'(base[27:0]));
    if (symbol[27:16] != 12'(count % CODEWORD_SYMBOLS))
      fail($sformatf("NCO position %0d at symbol %0d", symbol[27:16], count));
  endtask

  // A 28-bit tick count taken as the value nearest the bench's TDC time
  function automatic longint unwind(longint ticks);
    longint estimate;
    estimate = now_ticks();
    return estimate + ((ticks - estimate) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
  endfunction

  // The anchor sits on a 4,096-tick grid with symbol 0, so the base time and symbol give the tick of
  // symbol 0, and the stream is laid on the NCO's symbols from there.
  task automatic lay_grid();
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    longint start_tick;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "TDC time valid");
    repeat (20) @(posedge tdc_clk);
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0]) - (longint'(symbol[15:0]) * longint'(grade_period)) / 65536;
    if (anchor % 4096 != 0) fail($sformatf("NCO base %0d at symbol %0d is not on the anchor grid", base[27:0], symbol[15:0]));
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * symbol_ticks);
    start_tick = expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    add_stretch(0, real'(start_tick), symbol_ticks);
    grid_laid = 1;
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0d", symbol[15:0], base[27:0], start_tick));
    for (int n = 0; n < LANES; n++) begin
      logic [31:0] late;
      read_reg(REG_LATE_COUNT + 16'(4 * n), late);
      late_at_stream[n] = late[15:0];
    end
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_on = 1;
  endtask

  task automatic wait_clock_status(logic [31:0] mask, logic [31:0] expected, real timeout_ns, output real seen);
    logic [31:0] status;
    real limit;
    limit = $realtime + timeout_ns;
    do read_reg(REG_CLOCK_STATUS, status);
    while ((status & mask) != expected && $realtime < limit);
    seen = $realtime;
    if ((status & mask) != expected)
      fail($sformatf("CLOCK_STATUS 0x%03h, 0x%03h under mask 0x%03h not reached within %0.0f ns", status[11:0],
                     expected, mask, timeout_ns));
  endtask

  // An hresetn of two hclk cycles, released on an hclk edge
  task automatic pulse_hresetn();
    @(posedge hclk);
    #(1.0);
    hresetn = 0;
    repeat (2) @(posedge hclk);
    #(1.0);
    hresetn = 1;
    repeat (8) @(posedge hclk);
  endtask

  // SWITCH PAIR
  // RATE is written 1 and then 0, the second write either offset_ns after the first or offset_ns
  // after CLOCK_STATUS bit 4 has been read low with the core on clk_lo. In the third kind an hresetn
  // offset_ns after the NCO's rate change to low clears RATE, and the NCO may take the high rate
  // only once its grid has settled on the low one, so that rate change is not held to the core
  // clock's. The stream stops at the first write and starts again once the core is back on
  // clk_hi. Each of the two rate changes
  // keeps the symbol in progress at the NCO's time of it, the first on the grid before and the
  // second on the low-rate stretch that the first began, so the NCO's base must lie on the grid
  // that the two kept symbols give. A change within two ticks of a symbol start may keep either
  // symbol.
  int pairs = 0;
  int pairs_off = 0;

  typedef enum {DURING, AFTER_FALL, HRESETN} pair_t;

  task automatic switch_pair(pair_t kind, real offset_ns, string what);
    real    fell;
    real    first_write;
    real    seen;
    longint count;
    longint base_ticks;
    longint offset_before;
    longint offset_after;
    longint expected_offset;
    real    residual;
    bit     fitted;
    longint kept[2];
    longint switch_ticks[2];

    stream_to_cycle = tdc_cycle;
    read_nco(count, base_ticks);
    offset_before = base_ticks - longint'(real'(count) * symbol_ticks);
    change_ticks.delete();
    change_low.delete();
    change_edges.delete();

    write_reg(REG_RATE, 32'h1);
    first_write = $realtime;
    case (kind)
      DURING: begin
        #(offset_ns);
        write_reg(REG_RATE, 32'h0);
      end
      AFTER_FALL: begin
        wait_clock_status(32'h1C, 32'h08, 10000.0, fell);
        #(offset_ns);
        write_reg(REG_RATE, 32'h0);
      end
      HRESETN: begin
        while (change_ticks.size() == 0) #(1.0);
        #(offset_ns);
        pulse_hresetn();
      end
    endcase
    wait_clock_status(32'h1C, 32'h04, 10000.0, seen);
    #(2000.0);
    pairs++;

    if (change_ticks.size() != 2 || !change_low[0] || change_low[1]) begin
      fail($sformatf("%s: %0d rate changes of the NCO, expected one to low and one to high rate", what,
                     change_ticks.size()));
      return;
    end
    foreach (change_edges[k]) begin
      if (change_edges[k] > edges_most && (kind != HRESETN || k == 0)) edges_most = change_edges[k];
      if ((kind != HRESETN || k == 0) && (change_edges[k] < 0 || change_edges[k] > RATE_EDGES_MAX))
        fail($sformatf("%s: the NCO took the %0s rate %0d core clock edges after the core clock had changed to its clock (at most %0d)",
                       what, k == 0 ? "low" : "high", change_edges[k], RATE_EDGES_MAX));
    end
    for (int k = 0; k < 2; k++) switch_ticks[k] = unwind(change_ticks[k]);

    read_nco(count, base_ticks);
    fitted = 0;
    for (int d0 = 0; d0 < 3 && !fitted; d0++)
      for (int d1 = 0; d1 < 3 && !fitted; d1++) begin
        kept[0] = symbol_at(real'(switch_ticks[0]) + real'(d0 == 0 ? 0 : d0 == 1 ? -2 : 2));
        add_stretch(kept[0], symbol_start(kept[0]), LOW_SYMBOL_TICKS);
        kept[1] = symbol_at(real'(switch_ticks[1]) + real'(d1 == 0 ? 0 : d1 == 1 ? -2 : 2));
        add_stretch(kept[1], symbol_start(kept[1]), symbol_ticks);
        residual = real'(base_ticks) - symbol_start(count);
        if (residual <= 2.0 && residual >= -2.0) fitted = 1;
        else begin
          void'(grid_symbol.pop_back());
          void'(grid_tick.pop_back());
          void'(grid_period.pop_back());
          void'(grid_symbol.pop_back());
          void'(grid_tick.pop_back());
          void'(grid_period.pop_back());
        end
      end

    offset_after = base_ticks - longint'(real'(count) * symbol_ticks);
    if (!fitted) begin
      kept[0] = symbol_at(real'(switch_ticks[0]));
      add_stretch(kept[0], symbol_start(kept[0]), LOW_SYMBOL_TICKS);
      kept[1] = symbol_at(real'(switch_ticks[1]));
      add_stretch(kept[1], symbol_start(kept[1]), symbol_ticks);
    end
    expected_offset = longint'(symbol_start(count)) - longint'(real'(count) * symbol_ticks);
    note($sformatf("%s: switch times %0d and %0d ticks (%0.1f ns apart%0s), symbols %0d and %0d kept; NCO_TIME less the base symbol's periods moved by %0d ticks (%0.2f tdc_clk cycles), the kept symbols give %0d",
                   what, switch_ticks[0], switch_ticks[1], real'(switch_ticks[1] - switch_ticks[0]) * tdc_period / 1024.0,
                   kind == AFTER_FALL ? $sformatf(", bit 4 read low %0.0f ns after the first write", fell - first_write) : "",
                   kept[0], kept[1], offset_after - offset_before, real'(offset_after - offset_before) / 1024.0,
                   expected_offset - offset_before));
    if (!fitted) begin
      pairs_off++;
      fail($sformatf("%s: NCO base %0.1f ticks off the grid that the two kept symbols give (%0.2f tdc_clk cycles)", what,
                     real'(base_ticks) - symbol_start(count), (real'(base_ticks) - symbol_start(count)) / 1024.0));
      // later pairs are judged from the grid that the NCO took
      add_stretch(count, real'(base_ticks), symbol_ticks);
    end

    stream_from_symbol = symbol_at(real'(now_ticks())) + 1;
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_to_cycle = 64'h7FFF_FFFF_FFFF;
  endtask

  // CHECKS
  task automatic check_events();
    stream_on = 0;
    front_end_on = 0;
    repeat (60) @(posedge tdc_clk);
    for (int n = 0; n < LANES; n++) begin
      longint mapped;
      logic [31:0] data;
      mapped = 0;
      for (int b = 0; b < 16; b++) begin
        read_reg(REG_HISTOGRAM + 16'(4 * (256 * n + 16 * TRACKED_PIXEL + b)), data);
        mapped += data;
      end
      read_reg(REG_LATE_COUNT + 16'(4 * n), data);
      note($sformatf("lane %0d took %0d events, mapped %0d, late %0d (%0d before the stream)", n, taken[n],
                     mapped, data[15:0], late_at_stream[n]));
      if (mapped + late_at_stream[n] != taken[n])
        fail($sformatf("lane %0d took %0d events and mapped %0d", n, taken[n], mapped + late_at_stream[n]));
      if (data[15:0] != late_at_stream[n])
        fail($sformatf("lane %0d dropped %0d events at the mapper after the anchor", n, data[15:0] - late_at_stream[n]));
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

  // Whole codewords must follow the last pair, so that every symbol offered around the pairs has
  // been judged.
  task automatic wait_codewords(int count);
    int target;
    real limit;
    target = codewords_received + count;
    limit = $realtime + real'(count + 1) * real'(CODEWORD_SYMBOLS) * symbol_ticks / 1024.0 * tdc_period;
    while (codewords_received < target && $realtime < limit) #(1000.0);
    if (codewords_received < target) fail($sformatf("%0d codewords received of %0d awaited", codewords_received, target));
  endtask

  // RUN
  initial begin
    #(0.01);
    note($sformatf("clk_hi %0.5f ns (%0.0f ppm slow of %0.4f ns), symbol %0.1f ticks", clk_hi_period, drift_ppm,
                   clk_hi_nominal, symbol_ticks));
    time_limit = 2.0e6;
    bring_up();
    program_grade();
    clear_histograms();
    front_end_on = 1;
    lay_grid();
    #(3000.0);
    for (real offset = 0.0; offset <= 80.001; offset += step_ns) begin
      switch_pair(DURING, offset, $sformatf("second write %0.0f ns after the first", offset));
      #(1000.0);
    end
    for (real offset = 0.0; offset <= 300.001; offset += step_ns) begin
      switch_pair(AFTER_FALL, offset, $sformatf("second write %0.0f ns after bit 4 fell", offset));
      #(1000.0);
    end
    foreach (reset_ns[k]) begin
      switch_pair(HRESETN, reset_ns[k], $sformatf("hresetn %0.0f ns after the rate change to low", reset_ns[k]));
      #(1000.0);
    end
    wait_codewords(2);
    check_events();
    check_counters();
    note($sformatf("the NCO took each rate at most %0d core clock edges after the core clock changed to its clock", edges_most));
    note($sformatf("%0d switch pairs, %0d off the grid; %0d codewords received, %0d whole, %0d symbols checked against the stream, %0d lack their photon, %0d anchors",
                   pairs, pairs_off, codewords_received, codewords_whole, symbols_checked, symbols_missing, anchors));
    finish_bench();
  end

endmodule
