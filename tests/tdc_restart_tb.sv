module tdc_restart_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam int LATENCY_MAX = 8;                        // Slot Synchronizer Interface, Ingress
  localparam int LATE_ALLOWED = 16;                      // events around the reset that may be late
  localparam real EDGE_TICKS = 3.0;                      // photons this close to a slot edge are not judged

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
  localparam logic [15:0] REG_CORE_TICKS_HI = 16'h01E0;
  localparam logic [15:0] REG_CORE_TICKS_LO = 16'h01E4;

  // SETTINGS
  // held: every lane offers an event in every cycle with a latency of 3 and keeps it offered
  //   through a tdc_rst_n of reset_ns in mid-traffic.
  // long_hold: as held with a tdc_rst_n of 5 us, so that the first events taken are over 500
  //   cycles old and the fresh ones after them lead the count by more than 255 cycles.
  // idle: the lanes are idle before the tdc_rst_n, one lane offers an event during its handshake
  //   that is idle_age cycles old when it is taken, and traffic follows.
  // spread: after power-up and after a tdc_rst_n the first event of every lane has a latency of 8,
  //   and later ones 0 to 8.
  // catch_up: traffic until the core clock has been measured twice, then a tdc_rst_n through which
  //   lane 0 holds one event and after which every lane stays idle past the settling cycles, so that
  //   TDC time catches up while valid. A tdc_rst_n in a dropout follows some microseconds later, with
  //   the lanes idle for free_ns. +first_late=L offers the first event after the first tdc_rst_n once
  //   the lanes are ready, L cycles late, in place of the held one. +rate=low runs it on clk_lo.
  // +dropout=1 puts the tdc_rst_n inside a dropout.
  string run = "held";
  int    seed = 1;
  real   clk_hi_period = 9.009;
  real   symbol_ps = 10000.0;
  real   reset_ns = 100.0;
  int    idle_age = 13;
  bit    in_dropout = 0;
  real   tdc_period = 10.0;
  int    lane_share = 250;                               // events offered per 1,000 cycles
  string rate = "high";
  bit    low_rate = 0;
  real   clk_lo_period = 25.0;
  real   core_period;
  int    first_late = -1;
  real   measure_ns = 80000.0;                           // traffic before the first tdc_rst_n
  real   dropout_wait_ns = 3000.0;                       // traffic before the dropout write
  real   free_ns = 30000.0;                              // idle lanes after the tdc_rst_n in a dropout
  real   judge_limit_ns = 200000.0;
  real   symbol_ticks;

  initial begin
    real value;
    void'($value$plusargs("run=%s", run));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbol_ps=%f", symbol_ps));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("idle_age=%d", idle_age));
    void'($value$plusargs("dropout=%d", in_dropout));
    void'($value$plusargs("share=%d", lane_share));
    void'($value$plusargs("rate=%s", rate));
    void'($value$plusargs("first_late=%d", first_late));
    if ($value$plusargs("period_ns=%f", value)) clk_hi_period = value;
    if ($value$plusargs("measure_us=%f", value)) measure_ns = value * 1000.0;
    if ($value$plusargs("free_us=%f", value)) free_ns = value * 1000.0;
    if (run == "long_hold" && !$test$plusargs("reset_ns=")) reset_ns = 5000.0;
    low_rate = rate == "low";
    core_period = low_rate ? clk_lo_period : clk_hi_period;
    if (low_rate && !$test$plusargs("symbol_ps=")) symbol_ps = 40000.0;

    // At clk_lo a measurement takes 102.4 us and the 256-cycle estimate 6.4 us, and a free run must
    // last about 110 us before an estimate 4% long loses the grid.
    if (low_rate && !$test$plusargs("measure_us=")) measure_ns = 215000.0;
    if (low_rate) dropout_wait_ns = 10000.0;
    if (low_rate && !$test$plusargs("free_us=")) free_ns = 120000.0;
    if (low_rate) judge_limit_ns = 800000.0;
    symbol_ticks = symbol_ps / 10000.0 * 1024.0;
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
      run_clock(hclk, 20.0, 2.9 + (seed % 11) * 0.73);
      run_clock(scan_clk, 40.0, 3.3);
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
      $display("TDC RESTART PASS");
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TDC RESTART FAIL");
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
  initial begin
    real limit;
    #(1.0);
    limit = low_rate ? 2000000.0 : 800000.0;
    #(limit);
    fail($sformatf("watchdog: still running at %0.0f us", limit / 1000.0));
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

  // TDC TIME COUNT
  // The bench follows the count from the events taken at the port and compares it with the
  // ingress count in every cycle after the load. A lead above 255 cycles moves the count by
  // exactly 256 in a settling cycle, and no port shows that step when later events close the rest
  // of the lead before TDC time is valid.
  logic [17:0] count_seen = 0;
  bit          model_loaded = 0;
  int          model_settle = 0;
  logic [17:0] model_count = 0;
  logic [7:0]  model_owed = 0;
  bit          pending[LANES];
  logic [17:0] pending_coarse[LANES];
  longint      count_checks = 0;
  int          saturated_leads = 0;
  longint      count_misses = 0;

  initial foreach (pending[n]) pending[n] = 0;

  always @(negedge tdc_clk) count_seen = dut.u_tdc_time.count;

  function automatic void follow_count();
    logic [17:0] reference;
    logic [7:0]  wanted;
    logic [7:0]  step;
    bit          any_taken;
    bit          settled;
    if (tdc_rst_n !== 1'b1) begin
      model_loaded = 0;
      model_settle = 0;
      model_owed = 0;
      foreach (pending[n]) pending[n] = 0;
      return;
    end

    if (model_loaded) begin
      count_checks++;
      if (count_seen !== model_count) begin
        count_misses++;
        // Only the first misses are counted as errors, so that the reset's other errors still show.
        if (count_misses <= 10) fail($sformatf("TDC time count %0d, the rule gives %0d (%0s)", count_seen, model_count,
                  model_settle < 8 ? $sformatf("settling cycle %0d of 8", model_settle + 1) : "settled"));
        model_count = count_seen;
      end
    end

    any_taken = 0;
    reference = model_count;
    for (int n = LANES - 1; n >= 0; n--) begin
      if (pending[n]) begin
        any_taken = 1;
        if (!model_loaded) reference = pending_coarse[n];
      end
    end
    if (!model_loaded && !any_taken) return;

    // leads of the events taken last cycle
    wanted = model_owed;
    foreach (pending[n]) begin
      logic [17:0] lead;
      logic [7:0]  lane_lead;
      if (!pending[n]) continue;
      lead = pending_coarse[n] - reference;
      if (lead[17]) lane_lead = 0;
      else if (lead > 18'd255) begin
        lane_lead = 8'd255;
        saturated_leads++;
      end else lane_lead = lead[7:0];
      if (lane_lead > wanted) wanted = lane_lead;
      pending[n] = 0;
    end

    settled = model_settle == 8;
    step = settled ? 8'(wanted != 0) : wanted;
    model_count = reference + 18'(step) + 18'd1;
    model_owed = wanted - step;
    if (model_loaded && !settled) model_settle++;
    model_loaded = 1;
  endfunction

  // FRONT END
  // Each lane offers at most one event at a time and holds it, valid and data, while tdc_ready is
  // low. A new event gets a latency from the plan of the run, and is left out where its coarse time
  // would fall below the lane's last one.
  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  real    cycle_zero_time = 0.0;
  bit     traffic_on = 0;
  bit     first_event_due[LANES];
  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];
  longint      slot_ticks[LANES];
  longint      last_coarse[LANES];
  int          oldest_first = 0;               // age at acceptance of the first events after a reset
  bit          watch_first = 0;
  int          firsts_seen = 0;

  typedef struct {
    longint ticks;
    real    taken;
  } taken_event_t;

  taken_event_t taken[$];

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
      last_coarse[n] = -1000;
      first_event_due[n] = 1;
    end

  function automatic longint now_ticks();
    return (tdc_cycle + coarse_origin) * 1024;
  endfunction

  function automatic real time_ticks(real at);
    return ((at - cycle_zero_time) / tdc_period + real'(coarse_origin)) * 1024.0;
  endfunction

  function automatic int next_latency(int n);
    if (run == "spread" && first_event_due[n]) return LATENCY_MAX;
    if (run == "spread" || run == "idle" || run == "catch_up") return int'(mix(tdc_cycle, n, 9) % (LATENCY_MAX + 1));
    return 3;
  endfunction

  // The catch_up run loads the lanes from 0.3 to 0.9 events a cycle.
  function automatic int share_of(int n);
    return run == "catch_up" ? 300 + 200 * n : lane_share;
  endfunction

  task automatic offer(int n, int latency);
    longint coarse;
    longint ticks;
    coarse = tdc_cycle + coarse_origin - latency;
    ticks = coarse * 1024 + longint'(mix(tdc_cycle, n, 5) % 1024);
    slot_active[n] = 1;
    slot_ticks[n] = ticks;
    slot_data[n] = {4'(n), 18'(coarse), 10'(ticks % 1024)};
    last_coarse[n] = coarse;
    first_event_due[n] = 0;
  endtask

  always @(posedge tdc_clk) begin
    tdc_cycle++;
    if (tdc_cycle == 1) cycle_zero_time = $realtime - tdc_period;
    follow_count();

    for (int n = 0; n < LANES; n++) begin
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1) begin
        taken_event_t item;
        pending[n] = 1;
        pending_coarse[n] = slot_data[n][27:10];
        if (!tdc_rst_n) fail($sformatf("event taken on lane %0d during tdc_rst_n", n));
        if (watch_first) begin
          int age;
          age = int'(tdc_cycle - 1 + coarse_origin - slot_ticks[n] / 1024);
          if (age > oldest_first) oldest_first = age;
          firsts_seen++;
          if (firsts_seen == LANES || run == "idle" || run == "catch_up") watch_first = 0;
        end
        item.ticks = slot_ticks[n];
        item.taken = $realtime;
        taken.push_back(item);
        slot_active[n] = 0;
      end
    end

    for (int n = 0; n < LANES; n++) begin
      if (!slot_active[n] && traffic_on && (mix(tdc_cycle, n, 1) % 1000) < share_of(n)) begin
        int latency;
        latency = next_latency(n);
        if (tdc_cycle + coarse_origin - latency >= last_coarse[n]) offer(n, latency);
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // The spread run's front end is reset with the tdc side, drops what it holds and starts again
  // once every lane is ready, with a first event of the largest latency on each lane.
  task automatic restart_front_end();
    @(posedge tdc_clk);
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      first_event_due[n] = 1;
    end
    traffic_on = 0;
    wait (tdc_rst_n === 1'b1);
    while (tdc_ready !== 4'hF) @(posedge tdc_clk);
    traffic_on = 1;
  endtask

  task automatic idle_lanes();
    traffic_on = 0;
    do @(posedge tdc_clk);
    while (slot_active[0] || slot_active[1] || slot_active[2] || slot_active[3]);
  endtask

  // STREAM GRID
  // Symbol 0 of the NCO's anchor starts at grid_start, in the bench's absolute ticks.
  real grid_start = 0.0;
  bit  grid_valid = 0;
  real judge_from = 0.0;                      // events taken from then on must reach their codes

  function automatic longint symbol_at(real ticks);
    return longint'($floor((ticks - grid_start) / symbol_ticks));
  endfunction

  task automatic read_grid();
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    longint start_tick;
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0]) - longint'($floor(real'(symbol[15:0]) * symbol_ticks + 0.5));
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * symbol_ticks);
    start_tick = expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    start_tick = (start_tick + 2048) / 4096 * 4096;
    grid_start = real'(start_tick);
    grid_valid = 1;
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0d, %0d ticks behind the front end", symbol[15:0],
                   base[27:0], start_tick, now_ticks() - start_tick));
  endtask

  // NCO AGAINST THE GRID
  // NCO_TIME must lie on the grid read last, and NCO_SYMBOL must give the number and codeword
  // position of its symbol there. The base must also trail the front end by 15 to 16 periods and the
  // crossing, within slack periods. The capture falls somewhere inside the access, so the trail is
  // bounded by the front end times at its start and at its end.
  real nco_trail = 0.0;                       // middle of the last bounds, periods

  task automatic check_nco(string what, int slack);
    logic [31:0] base;
    logic [31:0] symbol;
    longint first_tick;
    longint last_tick;
    longint base_tick;
    longint count;
    longint position;
    longint off_grid;
    real    crossing;
    real    trail_first;
    real    trail_last;
    first_tick = now_ticks();
    read_reg(REG_NCO_TIME, base);
    last_tick = now_ticks();
    read_reg(REG_NCO_SYMBOL, symbol);
    base_tick = last_tick + ((longint'(base[27:0]) - last_tick) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    count = longint'($floor((real'(base_tick) - grid_start) / symbol_ticks + 0.5));
    position = (count % CODEWORD_SYMBOLS + CODEWORD_SYMBOLS) % CODEWORD_SYMBOLS;
    off_grid = base_tick - longint'(grid_start + real'(count) * symbol_ticks);
    trail_first = real'(first_tick - base_tick) / symbol_ticks;
    trail_last = real'(last_tick - base_tick) / symbol_ticks;
    nco_trail = (trail_first + trail_last) / 2.0;
    crossing = (tdc_period + 4.0 * core_period) / tdc_period * 1024.0 / symbol_ticks;
    note($sformatf("%s: NCO symbol %0d at position %0d, grid symbol %0d at position %0d, base %0.1f to %0.1f periods behind the front end",
                   what, symbol[15:0], symbol[27:16], count, position, trail_first, trail_last));
    if (symbol[15:0] != 16'(count) || symbol[27:16] != 12'(position) || off_grid != 0)
      fail($sformatf("%s: NCO_SYMBOL %0d at position %0d with NCO_TIME %0d, where the grid gives symbol %0d at position %0d and %0d ticks",
                     what, symbol[15:0], symbol[27:16], base[27:0], count, position, off_grid));
    if (trail_last < 15.0 - real'(slack) || trail_first > 16.0 + crossing + real'(slack))
      fail($sformatf("%s: NCO_TIME %0.1f to %0.1f periods behind the front end, outside 15 to %0.1f within %0d",
                     what, trail_first, trail_last, 16.0 + crossing, slack));
  endtask

  // DECODER
  // Every beat is taken. A codeword's NCO number follows from the time of its first beat. Each
  // event taken after judge_from in a data slot of a codeword received must show in its slot.
  logic [63:0] beats[$];
  real    first_beat_time = 0.0;
  int     codewords_judged = 0;
  int     events_judged = 0;
  int     events_missing = 0;

  always @(posedge clk_hi) begin
    if (dec_symbol_valid === 1'b1 && dec_rst_n && core_rst_n) begin
      if (beats.size() == 0) first_beat_time = $realtime;
      beats.push_back(dec_symbol_data);
      if (dec_symbol_last === 1'b1 || beats.size() == CODEWORD_BEATS) begin
        codeword_done();
        beats.delete();
      end
    end
  end

  function automatic void codeword_done();
    longint index;
    longint first;
    int checked;
    int missing;
    int padded;
    if (!grid_valid || beats.size() != CODEWORD_BEATS) return;
    index = symbol_at(time_ticks(first_beat_time)) / CODEWORD_SYMBOLS - 1;
    first = index * CODEWORD_SYMBOLS;
    padded = 1;
    foreach (beats[w]) if (beats[w] != 64'h0) padded = 0;
    checked = 0;
    missing = 0;
    foreach (taken[k]) begin
      longint symbol;
      real offset;
      real slot_position;
      int slot;
      logic [31:0] word;
      if (taken[k].taken < judge_from) continue;
      symbol = symbol_at(real'(taken[k].ticks));
      if (symbol < first || symbol >= first + CODEWORD_SYMBOLS) continue;
      offset = real'(taken[k].ticks) - grid_start - real'(symbol) * symbol_ticks;
      slot_position = offset * 20.0 / symbol_ticks;
      slot = int'($floor(slot_position));
      if (slot >= 16) continue;
      if ((slot_position - real'(slot)) * symbol_ticks / 20.0 < EDGE_TICKS
          || (real'(slot + 1) - slot_position) * symbol_ticks / 20.0 < EDGE_TICKS) continue;
      word = (symbol - first) % 2 == 1 ? beats[(symbol - first) / 2][63:32] : beats[(symbol - first) / 2][31:0];
      checked++;
      if (word[2 * slot +: 2] == 2'd0) missing++;
    end
    if (checked == 0) return;
    codewords_judged++;
    events_judged += checked;
    events_missing += missing;
    note($sformatf("codeword of NCO codeword %0d%0s: %0d events judged, %0d without their code", index,
                   padded ? " (padding)" : "", checked, missing));
    if (missing != 0)
      fail($sformatf("NCO codeword %0d: %0d of %0d events taken after the reset lack their code", index, missing,
                     checked));
  endfunction

  // CASE STEPS
  task automatic bring_up();
    coarse_origin = longint'(mix(seed, 1, 2) % 200000);
    #(37.0 + (seed % 13) * 3.1);
    #(100.0);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);
    write_reg(low_rate ? REG_PERIOD_LO : REG_PERIOD_HI, 32'($rtoi(symbol_ticks * 65536.0 + 0.5)));
    write_reg(low_rate ? REG_RECIP_LO : REG_RECIP_HI, 32'($rtoi(67108864.0 / symbol_ticks + 0.5)));
    write_reg(REG_ACQ_BIN_TICKS, 32'($rtoi(symbol_ticks / 20.0 / 64.0 * 256.0 + 0.5)));
    write_reg(low_rate ? REG_CORE_TICKS_LO : REG_CORE_TICKS_HI, 32'($rtoi(core_period * 4096.0 / 10.0 + 0.5)));

    if (low_rate) begin
      poll_reg(REG_CLOCK_STATUS, 32'h2, 32'h2, 5000.0, "clk_lo present");
      write_reg(REG_RATE, 32'h1);
      poll_reg(REG_CLOCK_STATUS, 32'h18, 32'h8, 5000.0, "switch to clk_lo");
    end
  endtask

  task automatic read_late(output longint ring_late, output longint lane_late);
    logic [31:0] data;
    read_reg(REG_RING_LATE, data);
    ring_late = data[15:0];
    lane_late = 0;
    for (int n = 0; n < LANES; n++) begin
      read_reg(REG_LATE_COUNT + 16'(4 * n), data);
      lane_late += data[15:0];
    end
  endtask

  task automatic start_judging(string what);
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, {what, ", TDC time valid"});
    repeat (20) @(posedge tdc_clk);
    if (!in_dropout || what == "power-up") read_grid();
    judge_from = $realtime + 200.0;
    taken.delete();
  endtask

  // Two whole codewords after the reset, each judged on the events taken after it
  task automatic judge(string what, longint ring_before, longint lane_before);
    longint ring_late;
    longint lane_late;
    int judged_before;
    real limit;
    judged_before = codewords_judged;
    limit = $realtime + judge_limit_ns;
    while (codewords_judged < judged_before + 2 && $realtime < limit) #(1000.0);
    if (codewords_judged < judged_before + 2)
      fail($sformatf("%s: %0d codewords judged within %0.0f us", what, codewords_judged - judged_before,
                     judge_limit_ns / 1000.0));
    read_late(ring_late, lane_late);
    note($sformatf("%s: RING_LATE %0d and LATE_COUNT %0d over the lanes since just before it, %0d events judged, %0d without their code",
                   what, ring_late - ring_before, lane_late - lane_before, events_judged, events_missing));
    if (ring_late - ring_before > LATE_ALLOWED)
      fail($sformatf("%s: RING_LATE grew by %0d, more than the %0d events around the reset", what,
                     ring_late - ring_before, LATE_ALLOWED));
    events_judged = 0;
    events_missing = 0;
  endtask

  task automatic enter_dropout();
    write_reg(REG_CONTROL, 32'h1);
    poll_reg(REG_STATUS, 32'h1, 32'h1, 60000.0, "dropout in effect");
    #(200.0);
  endtask

  task automatic leave_dropout();
    #(300.0);
    write_reg(REG_CONTROL, 32'h0);
    poll_reg(REG_STATUS, 32'h1, 32'h0, 20000.0, "dropout ended");
    judge_from = $realtime + 500.0;
    taken.delete();
  endtask

  // The lanes hold what they offer through the reset, so that the first events taken after it
  // are as old as the reset and its handshake.
  task automatic reset_tdc_side(string what);
    tdc_rst_n = 0;
    #(reset_ns);
    tdc_rst_n = 1;
  endtask

  task automatic wait_until(real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  // CATCH-UP BEFORE A FREE RUN
  // The catch-up after the first tdc_rst_n must not reach the core period that the free run counts
  // on, so the base must keep its grid, count and position through the second one.
  task automatic catch_up_case();
    longint ring_before;
    longint lane_before;
    real    first_reset;
    real    resumed;
    real    free_end;
    real    trail_start;
    real    drift;

    // Codewords are judged only after the dropout, because the first tdc_rst_n anchors the NCO anew.
    judge_from = 1.0e12;
    while (tdc_ready !== 4'hF) @(posedge tdc_clk);
    traffic_on = 1;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "power-up, TDC time valid");
    #(measure_ns);

    // The reset follows the end of a codeword's stream, so that the dropout takes effect within
    // a few microseconds of it.
    do @(posedge clk_hi);
    while (!(dec_symbol_valid === 1'b1 && dec_symbol_last === 1'b1));
    taken.delete();

    // Lane 0 alone, held through the reset or late after it. The reset starts just after a tdc_clk
    // edge, so that the held event is 19 to 20 cycles old when taken.
    idle_lanes();
    watch_first = 1;
    firsts_seen = 0;
    oldest_first = 0;
    #(1.0);
    first_reset = $realtime;
    if (first_late < 0) offer(0, 0);
    reset_tdc_side("tdc_rst_n");
    wait (tdc_ready === 4'hF);

    // An offer from this process reaches the port a cycle after one from the front end's own
    // process, so the event is taken a cycle older than its latency.
    if (first_late >= 0) begin
      @(posedge tdc_clk);
      offer(0, first_late - 1);
    end
    wait (!slot_active[0]);
    repeat (12) @(posedge tdc_clk);
    traffic_on = 1;
    resumed = $realtime;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "tdc_rst_n, TDC time valid");
    read_grid();
    note($sformatf("tdc_rst_n: first events taken up to %0d cycles after their coarse time", oldest_first));

    // tdc_rst_n in a dropout
    wait_until(resumed + dropout_wait_ns);
    enter_dropout();
    idle_lanes();
    read_late(ring_before, lane_before);
    reset_tdc_side("tdc_rst_n in a dropout");
    note($sformatf("tdc_rst_n in a dropout %0.1f us after the first", ($realtime - first_reset) / 1000.0));
    free_end = $realtime + free_ns;

    // Both reads inside the free run take the same path through the dropout's wake, so their trails
    // differ only by the drift of the estimate and a cycle or two of each clock.
    #(2000.0);
    check_nco("start of the free run", 4);
    trail_start = nco_trail;
    wait_until(free_end - 2000.0);
    check_nco("end of the free run", 4);
    drift = trail_start - nco_trail;
    note($sformatf("free run: base moved %0.1f periods against the front end in %0.1f us", drift,
                   (free_ns - 4000.0) / 1000.0));
    if (drift > 3.0 || drift < -3.0)
      fail($sformatf("free run: base moved %0.1f periods against the front end in %0.1f us, more than 3", drift,
                     (free_ns - 4000.0) / 1000.0));

    // traffic after the free run
    wait_until(free_end);
    traffic_on = 1;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "after the free run, TDC time valid");
    leave_dropout();
    wait_until(free_end + 2000.0);
    check_nco("after the free run", 2);
    judge("free run", ring_before, lane_before);
  endtask

  initial begin
    longint ring_before;
    longint lane_before;
    #(1.0);
    note($sformatf("run %0s, seed %0d, clk_hi %0.3f ns, symbol %0.0f ps, tdc_rst_n %0.0f ns%0s", run, seed,
                   clk_hi_period, symbol_ps, reset_ns, in_dropout ? " inside a dropout" : ""));
    bring_up();
    if (run == "catch_up") begin
      catch_up_case();
      note($sformatf("TDC time count followed by the rule over %0d cycles, %0d cycles off the rule", count_checks,
                     count_misses));
      finish_bench();
    end

    while (tdc_ready !== 4'hF) @(posedge tdc_clk);
    if (run == "idle") begin
      #(2000.0);
    end else begin
      traffic_on = 1;
      watch_first = run == "spread";
      firsts_seen = 0;
      oldest_first = 0;
      start_judging("power-up");
      if (run == "spread") begin
        note($sformatf("power-up: first events taken up to %0d cycles after their coarse time", oldest_first));
        read_late(ring_before, lane_before);
        judge("power-up", ring_before, lane_before);
      end else begin
        #(20000.0);
      end
    end

    if (in_dropout) enter_dropout();
    read_late(ring_before, lane_before);
    watch_first = 1;
    firsts_seen = 0;
    oldest_first = 0;
    saturated_leads = 0;
    if (run == "spread") begin
      fork
        restart_front_end();
        reset_tdc_side("tdc_rst_n");
      join
    end else if (run == "idle") begin
      // one lane's event offered so that it is idle_age cycles old when it is taken
      fork
        reset_tdc_side("tdc_rst_n");
        begin
          repeat (int'(reset_ns / tdc_period) + handshake_cycles - idle_age - 2) @(posedge tdc_clk);
          offer(1, 0);
        end
      join
      wait (tdc_ready === 4'hF);
      repeat (20) @(posedge tdc_clk);
      traffic_on = 1;
    end else begin
      reset_tdc_side("tdc_rst_n");
    end
    if (in_dropout) begin
      poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "tdc_rst_n, TDC time valid");
      leave_dropout();
    end else begin
      start_judging("tdc_rst_n");
    end
    note($sformatf("tdc_rst_n: first events taken up to %0d cycles after their coarse time", oldest_first));
    judge(in_dropout ? "tdc_rst_n in a dropout" : "tdc_rst_n", ring_before, lane_before);
    note($sformatf("TDC time count followed by the rule over %0d cycles, %0d leads above 255 cycles, %0d cycles off the rule",
                   count_checks, saturated_leads, count_misses));
    if (count_checks == 0) fail("TDC time count never compared");
    if (run == "long_hold" && saturated_leads == 0) fail("long_hold: no lead above 255 cycles to check");
    finish_bench();
  end

  // The handshake after tdc_rst_n lasts a fixed number of cycles from the release, measured at
  // power-up, so that the idle run's event can be offered its age before tdc_ready rises.
  longint release_cycle = 0;
  int     handshake_cycles = 0;

  always @(posedge tdc_rst_n) release_cycle = tdc_cycle;

  always @(posedge tdc_clk)
    if (tdc_rst_n && tdc_ready[1] === 1'b1 && handshake_cycles == 0 && release_cycle > 0)
      handshake_cycles = int'(tdc_cycle - release_cycle);

endmodule
