module ring_restart_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam int DROPOUTS = 4;
  localparam logic [3:0] PHOTON_PIXEL = 15;
  localparam logic [3:0] BACKGROUND_PIXEL = 3;
  localparam real MARGIN_NS = 500.0;                     // photons stop this long before a dropout
  localparam real RESUME_NS = 150.0;                     // and start this long after its end
  localparam real END_LEAD_NS = 700.0;                   // from the clearing write to a codeword start

  // GRADE
  // 16 data and 4 guard slots of 0.45 ns make the 125 MHz grade's 9.0 ns symbol of 921.6 ticks. A
  // clk_hi period above 8.5 ns takes release 1.0's 10.0 ns symbol, which its closure keeps up with.
  real         symbol_ps = 0.0;
  real         high_symbol_ticks;
  logic [31:0] grade_period;
  logic [31:0] grade_recip;

  localparam real         LOW_SYMBOL_TICKS = 4096.0;
  localparam logic [31:0] LOW_PERIOD = 32'h1000_0000;
  localparam logic [31:0] LOW_RECIP = 32'd16384;

  // REGISTERS
  localparam logic [15:0] REG_RATE = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_PERIOD_HI = 16'h0120;
  localparam logic [15:0] REG_PERIOD_LO = 16'h0124;
  localparam logic [15:0] REG_RECIP_HI = 16'h0128;
  localparam logic [15:0] REG_RECIP_LO = 16'h012C;
  localparam logic [15:0] REG_NCO_TIME = 16'h0134;
  localparam logic [15:0] REG_NCO_SYMBOL = 16'h0138;
  localparam logic [15:0] REG_RING_LATE = 16'h0160;
  localparam logic [15:0] REG_RING_OVERRUN = 16'h0164;

  // SETTINGS
  // access: high rate, full load, each dropout ended by the transfer after a RING_LATE read.
  // held: low rate, 0.5 to 1 events a lane a cycle, CONTROL bit 0 held with no access.
  // idle: high rate, lanes idle through a short dropout, traffic from its end.
  string run = "access";
  int    seed = 1;
  real   clk_hi_nominal = 9.009;
  real   clk_hi_period;
  real   clk_lo_period = 25.0;
  real   tdc_period = 10.0;
  real   hclk_period = 20.0;
  real   scan_period = 40.0;
  real   hold_ns[$];                                     // dropout lengths of the run

  initial begin
    real value;
    string lengths;
    if ($value$plusargs("period_ns=%f", value)) clk_hi_nominal = value;
    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbol_ps=%f", symbol_ps));
    if (symbol_ps == 0.0) symbol_ps = clk_hi_nominal > 8.5 ? 10000.0 : 9000.0;
    clk_hi_period = clk_hi_nominal * (1.0 + 100.0e-6);
    high_symbol_ticks = symbol_ps / 10000.0 * 1024.0;
    grade_period = 32'($rtoi(high_symbol_ticks * 65536.0 + 0.5));
    grade_recip = 32'($rtoi(67108864.0 / high_symbol_ticks + 0.5));
    case (run)
      "access": hold_ns = '{0.0, 1500.0, 8000.0};
      "held": hold_ns = '{3000.0, 80000.0};
      default: hold_ns = '{300.0, 600.0};
    endcase
  end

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
      $display("RING RESTART PASS");
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $error("RING RESTART FAIL");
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
    fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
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
  // The NCO anchors on a 4,096-tick grid with symbol 0, and the run keeps one rate, so symbol 0's
  // tick and the symbol period place every photon.
  bit     rate_is_low = 0;
  real    symbol_ticks;
  real    grid_tick = 0.0;
  bit     grid_laid = 0;

  function automatic longint symbol_at(real ticks);
    return longint'($floor((ticks - grid_tick) / symbol_ticks));
  endfunction

  function automatic int symbol_value(longint symbol);
    return int'(mix(symbol, 17, 3) % 16);
  endfunction

  // A symbol's photon lies a quarter slot into the data slot that its value names.
  function automatic longint signal_tick(longint symbol);
    return longint'($floor(grid_tick + real'(symbol) * symbol_ticks
                           + (real'(symbol_value(symbol)) + 0.25) * symbol_ticks / 20.0));
  endfunction

  // FRONT END
  // Each lane offers an event in a tdc_clk cycle with a chance of load_permille, with a fixed latency
  // from its coarse time, and holds it while tdc_ready is low. Lanes 0 and 1 carry the stream
  // photons first, and every other event is background at a random time in the cycle.
  localparam int FRONT_END_LATENCY = 3;

  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  real    cycle_zero_time = 0.0;
  bit     front_end_on = 0;
  bit     stream_on = 0;
  int     load_permille = 1000;
  longint stream_from_cycle = 0;
  longint stream_to_cycle = 64'h7FFF_FFFF_FFFF;
  longint stream_from_symbol = 0;

  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];
  longint      photon_ticks[$];
  longint      photon_symbol[$];
  bit          offered[longint];

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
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

    for (int n = 0; n < LANES; n++)
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1 && tdc_rst_n) slot_active[n] = 0;

    // stream photons of this front-end cycle, in time order
    cycle_start = (tdc_cycle - FRONT_END_LATENCY + coarse_origin) * 1024;
    if (stream_on && grid_laid && tdc_cycle >= stream_from_cycle && tdc_cycle < stream_to_cycle) begin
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
      if (!slot_active[n] && front_end_on && tdc_rst_n) begin
        longint ticks;
        logic [3:0] pixel;
        bit load;
        load = 0;
        if (n < 2 && photon_ticks.size() > 0) begin
          ticks = photon_ticks.pop_front();
          offered[photon_symbol.pop_front()] = 1;
          pixel = PHOTON_PIXEL;
          load = 1;
        end else if (mix(tdc_cycle, n, 9) % 1000 < load_permille) begin
          ticks = cycle_start + longint'(mix(tdc_cycle, n, 5) % 1024);
          pixel = BACKGROUND_PIXEL;
          load = 1;
        end
        if (load) begin
          slot_active[n] = 1;
          slot_data[n] = {pixel, 18'(ticks / 1024), 10'(ticks % 1024)};
        end
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // DECODER
  // Every beat is taken. A codeword's NCO number follows from the time of its first beat, which
  // comes after its last symbol closes and before the next one ends. Each symbol whose photon was
  // offered must hold early or several in the slot of its value.
  logic [63:0] beats[$];
  real    first_beat_time = 0.0;
  int     codewords_received = 0;
  longint symbols_checked = 0;
  longint symbols_missing = 0;
  longint whole_from_symbol = 64'h7FFF_FFFF_FFFF;        // first symbol of a whole codeword awaited
  int     whole_after = 0;                               // whole codewords from there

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
    index = !grid_laid ? -1 : symbol_at(time_ticks(first_beat_time)) / CODEWORD_SYMBOLS - 1;
    checked = 0;
    missing = 0;
    first_missing = -1;
    for (int symbol = 0; symbol < CODEWORD_SYMBOLS && index >= 0; symbol++) begin
      longint number;
      logic [31:0] word;
      logic [1:0] code;
      number = index * CODEWORD_SYMBOLS + symbol;
      if (!offered.exists(number)) continue;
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
    if (checked == CODEWORD_SYMBOLS && index * CODEWORD_SYMBOLS >= whole_from_symbol) whole_after++;
    if (missing != 0)
      fail($sformatf("codeword %0d (NCO codeword %0d): %0d of %0d symbols lack their photon, the first at position %0d",
                     codewords_received, index, missing, checked, first_missing));
    note($sformatf("codeword %0d, NCO codeword %0d, %0d symbols checked, %0d lack their photon", codewords_received,
                   index, checked, missing));
    beats.delete();
  endfunction

  // RING BRANCH PROBE
  // Core cycles in which the ring branch's gate is shut, over the dropout under way
  longint ring_stopped_cycles = 0;
  real    ring_open_again = 0.0;

  always @(posedge dut.core_clk) begin
    if (core_rst_n && dut.ring_gate_enable === 1'b0) ring_stopped_cycles++;
    if (core_rst_n && dut.ring_gate_enable === 1'b1 && ring_stopped_cycles != 0 && ring_open_again == 0.0)
      ring_open_again = $realtime;
  end

  // RING EVENT PROBE
  // The window restarts on the first safe symbol after the stop, and an event that reached the
  // ring before that would be judged against the window of before the stop. From the stream's start
  // every event that enters the window check must be placed or counted late in the next cycle.
  bit         watch_events = 0;
  logic [3:0] checked_events = 0;
  longint     events_unplaced = 0;

  always @(posedge dut.u_symbol_ring.clk) begin
    if (core_rst_n && watch_events) begin
      if (dut.u_symbol_ring.restart_pending === 1'b1 && dut.u_symbol_ring.event_valid !== 4'd0)
        fail("an event reached the ring before its window restarted");
      for (int n = 0; n < LANES; n++)
        if (checked_events[n] && dut.u_symbol_ring.place_valid[n] !== 1'b1 && dut.u_symbol_ring.place_late[n] !== 1'b1) begin
          events_unplaced++;
          fail($sformatf("lane %0d: an event was neither placed in the window nor counted late", n));
        end
    end
    checked_events = dut.u_symbol_ring.event_valid;
  end

  // STEPS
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
    write_reg(REG_PERIOD_HI, grade_period);
    write_reg(REG_RECIP_HI, grade_recip);
    write_reg(REG_PERIOD_LO, LOW_PERIOD);
    write_reg(REG_RECIP_LO, LOW_RECIP);
    if (rate_is_low) begin
      write_reg(REG_RATE, 32'h1);
      poll_reg(REG_CLOCK_STATUS, 32'h1C, 32'h08, 5000.0, "switch to low rate");
    end
    symbol_ticks = rate_is_low ? LOW_SYMBOL_TICKS : high_symbol_ticks;
  endtask

  // The base time and symbol give the tick of symbol 0 on the anchor grid, taken near TDC time.
  task automatic lay_grid();
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "TDC time valid");
    repeat (20) @(posedge tdc_clk);
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0])
           - (longint'(symbol[15:0]) * longint'(rate_is_low ? LOW_PERIOD : grade_period)) / 65536;
    if (anchor % 4096 != 0) fail($sformatf("NCO base %0d at symbol %0d is not on the anchor grid", base[27:0], symbol[15:0]));
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * symbol_ticks);
    grid_tick = real'(expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27));
    grid_laid = 1;
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0.0f", symbol[15:0], base[27:0], grid_tick));
  endtask

  task automatic start_stream();
    stream_from_symbol = symbol_at(real'(now_ticks())) + 2;
    stream_from_cycle = tdc_cycle + FRONT_END_LATENCY + 2;
    stream_to_cycle = 64'h7FFF_FFFF_FFFF;
    stream_on = 1;
  endtask

  // A saturated low-rate lane holds about 17 symbols, so the photons stop four times as early there.
  task automatic stop_stream();
    stream_to_cycle = tdc_cycle;
    #(rate_is_low ? 4.0 * MARGIN_NS : MARGIN_NS);
  endtask

  // A dropout shuts the ring branch only once no codeword waits or streams, which at low rate
  // takes up to 47 us, so each request is placed outside a stream.
  real request_time = 0.0;

  task automatic request_dropout();
    @(posedge dut.core_clk);
    while (dut.ring_busy !== 1'b0) @(posedge dut.core_clk);
    ring_stopped_cycles = 0;
    ring_open_again = 0.0;
    request_time = $realtime;
    write_reg(REG_CONTROL, 32'h1);
  endtask

  task automatic end_dropout(int index, string what);
    write_reg(REG_CONTROL, 32'h0);
    #(RESUME_NS);
    if (ring_stopped_cycles == 0) fail($sformatf("%s: the ring branch never stopped, so the case tests nothing", what));
    note($sformatf("%s: CONTROL bit 0 set for %0.0f ns, ring branch stopped for %0d core cycles in all and first open again at %0.1f ns",
                   what, $realtime - RESUME_NS - request_time, ring_stopped_cycles, ring_open_again));
    start_stream();
    whole_from_symbol = stream_from_symbol;
    whole_after = 0;
  endtask

  // The dropout is timed to end lead_ns before a codeword starts, so that the codeword starts
  // while a window left behind by the stop would still be catching up.
  task automatic wait_codeword_start(real lead_ns);
    longint lead_ticks;
    lead_ticks = longint'(lead_ns / tdc_period * 1024.0);
    @(posedge tdc_clk);
    while (symbol_at(real'(now_ticks() + lead_ticks)) % CODEWORD_SYMBOLS >= 3) @(posedge tdc_clk);
  endtask

  // Every event after the dropout is fresh, so none may be late at the ring, and the first whole
  // codeword after it must carry every photon.
  int late_before = 0;

  task automatic check_after(string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + 2.5 * real'(CODEWORD_SYMBOLS) * symbol_ticks / 1024.0 * tdc_period;
    while (whole_after == 0 && $realtime < limit) #(1000.0);
    if (whole_after == 0) fail($sformatf("%s: no whole codeword received after the dropout", what));
    read_reg(REG_RING_LATE, data);
    note($sformatf("%s: RING_LATE %0d", what, data[15:0]));
    if (data[15:0] != late_before)
      fail($sformatf("RING_LATE %0d after %s, %0d before it", data[15:0], what, late_before));
    late_before = data[15:0];
  endtask

  // A: the dropout in effect for hold_ns and up to a codeword more, then a RING_LATE read opens the
  // ring branch, and the next transfer, about 200 ns later, clears CONTROL bit 0.
  task automatic access_case(int index);
    string what;
    logic [31:0] data;
    what = $sformatf("dropout %0d of %0.0f ns ended after a RING_LATE read", index, hold_ns[index]);
    stop_stream();
    request_dropout();
    poll_reg(REG_STATUS, 32'h1, 32'h1, 60000.0, {what, ", dropout in effect"});
    #(hold_ns[index]);
    wait_codeword_start(END_LEAD_NS + 400.0);
    read_reg(REG_RING_LATE, data);
    #(200.0);
    end_dropout(index, what);
    check_after(what);
  endtask

  // B: CONTROL bit 0 held for hold_ns and up to a codeword more, with no access at all.
  task automatic held_case(int index);
    string what;
    what = $sformatf("dropout %0d held %0.0f ns", index, hold_ns[index]);
    stop_stream();
    request_dropout();
    #(hold_ns[index]);
    wait_codeword_start(END_LEAD_NS);
    end_dropout(index, what);
    check_after(what);
  endtask

  // C: the lanes idle from before the request, CONTROL bit 0 is cleared hold_ns after it, and
  // traffic starts as the dropout ends.
  task automatic idle_case(int index);
    string what;
    what = $sformatf("dropout %0d of %0.0f ns on idle lanes", index, hold_ns[index]);
    stop_stream();
    stream_on = 0;
    front_end_on = 0;
    #(2000.0);
    wait_codeword_start(END_LEAD_NS + hold_ns[index]);
    request_dropout();
    #(hold_ns[index]);
    fork
      end_dropout(index, what);
      begin
        @(posedge dut.core_clk);
        while (dut.dropout !== 1'b0) @(posedge dut.core_clk);
        front_end_on = 1;
      end
    join
    check_after(what);
  endtask

  // RUN
  initial begin
    logic [31:0] data;
    #(0.01);
    rate_is_low = run == "held";
    load_permille = run == "held" ? 750 : 1000;
    note($sformatf("%0s: clk_hi %0.5f ns, %0.0f ps symbol, %0s rate, %0d events a lane in 1,000 cycles", run,
                   clk_hi_period, symbol_ps, rate_is_low ? "low" : "high", load_permille));
    bring_up();
    front_end_on = 1;
    lay_grid();
    start_stream();
    watch_events = 1;
    #(rate_is_low ? 20000.0 : 5000.0);
    read_reg(REG_RING_LATE, data);
    note($sformatf("RING_LATE %0d before the dropouts", data[15:0]));
    if (data[15:0] != 0) fail($sformatf("RING_LATE %0d before the dropouts", data[15:0]));
    foreach (hold_ns[k]) begin
      case (run)
        "access": access_case(k);
        "held": held_case(k);
        "idle": idle_case(k);
        default: fail($sformatf("no run %0s", run));
      endcase
    end
    read_reg(REG_RING_OVERRUN, data);
    if (data[15:0] != 0) fail($sformatf("RING_OVERRUN %0d", data[15:0]));
    note($sformatf("%0d codewords received, %0d symbols checked against the stream, %0d lack their photon",
                   codewords_received, symbols_checked, symbols_missing));
    if (symbols_checked == 0) fail("no symbol was checked against the stream");
    finish_bench();
  end

endmodule
