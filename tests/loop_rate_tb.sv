module loop_rate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam int FRONT_END_LATENCY = 3;
  localparam logic [3:0] STREAM_PIXEL = 15;

  // REGISTERS
  localparam logic [15:0] REG_RATE = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_ACQ_BIN_TICKS = 16'h0118;
  localparam logic [15:0] REG_PERIOD_HI = 16'h0120;
  localparam logic [15:0] REG_PERIOD_LO = 16'h0124;
  localparam logic [15:0] REG_RECIP_HI = 16'h0128;
  localparam logic [15:0] REG_NCO_TIME = 16'h0134;
  localparam logic [15:0] REG_NCO_SYMBOL = 16'h0138;
  localparam logic [15:0] REG_NCO_PERIOD = 16'h013C;
  localparam logic [15:0] REG_LOOP_GAINS = 16'h0140;
  localparam logic [15:0] REG_RING_LATE = 16'h0160;
  localparam logic [15:0] REG_RING_OVERRUN = 16'h0164;
  localparam logic [15:0] REG_EXT_DROPPED = 16'h0168;
  localparam logic [15:0] REG_CORE_TICKS_HI = 16'h01E0;

  // SETTINGS
  // The stream: one photon in the data slot of PHOTON_SHARE of the symbols, offset_ticks from the
  // slot's centre with a uniform jitter of 0.2 slot, on a symbol period ppm away from the NCO's
  // nominal one. With ramp_codewords the offset grows from zero to ppm over that many codewords.
  localparam int PHOTON_SHARE = 900;                   // per 1,000 symbols
  localparam real JITTER_SLOTS = 0.2;

  real clk_hi_nominal = 9.009;
  real clk_hi_period;
  real clk_lo_period = 25.0;
  real tdc_period = 10.0;
  real hclk_period = 20.0;
  real scan_period = 40.0;
  real symbol_ps = 10000.0;
  real symbol_ticks;
  real slot_ticks;
  real ppm = 1.0;
  real offset_ticks = 12.0;
  int  ramp_codewords = 0;
  int  codewords = 30;
  int  settle_codewords = 4;                           // the last ones, judged for a standing error
  real settle_ticks = 1.5;
  int  kp = 18;
  int  ki = 17;
  int  seed = 1;
  bit  low_rate = 0;                                   // clk_lo and 2 ns slots from bring-up
  string test = "rate";                                // rate, or limit (LIMIT RUN below)
  int  photons = 1;                                    // photons of a symbol that has any: 1, 2 or 4

  initial begin
    real value;
    void'($value$plusargs("test=%s", test));
    if (test == "limit") begin
      kp = 31;
      ki = 0;
      photons = 4;
      codewords = 70;
    end
    void'($value$plusargs("photons=%d", photons));
    if ($value$plusargs("period_ns=%f", value)) clk_hi_nominal = value;
    if ($value$plusargs("symbol_ps=%f", value)) symbol_ps = value;
    if ($value$plusargs("ppm=%f", value)) ppm = value;
    if ($value$plusargs("offset_ticks=%f", value)) offset_ticks = value;
    if ($value$plusargs("settle_ticks=%f", value)) settle_ticks = value;
    void'($value$plusargs("ramp_codewords=%d", ramp_codewords));
    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("kp=%d", kp));
    void'($value$plusargs("ki=%d", ki));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("low_rate=%d", low_rate));
    if (low_rate) symbol_ps = 40000.0;
    clk_hi_period = clk_hi_nominal;
    symbol_ticks = symbol_ps / 10000.0 * 1024.0;
    slot_ticks = symbol_ticks / 20.0;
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
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(1'b1),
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
    if (errors == 0) begin
      $display("LOOP RATE PASS");
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("LOOP RATE FAIL");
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
  real time_limit;

  initial begin
    #(1.0);
    time_limit = 20000.0 + real'(codewords + 3) * real'(CODEWORD_SYMBOLS) * symbol_ps / 1000.0;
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

  // STREAM
  // Symbols are laid one after another from the first one streamed, each on the period of its rate
  // offset, and the start of each is kept so that the NCO's base can be judged against it.
  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  bit     front_end_on = 0;
  bit     stream_on = 0;
  longint first_symbol = 0;
  longint next_symbol = 0;
  real    next_start = 0.0;
  real    symbol_start[longint];
  bit     photon_sent[longint];
  longint photon_ticks[$];
  longint photons_offered = 0;
  longint photons_dropped = 0;

  bit          slot_active[LANES];
  logic [31:0] slot_data[LANES];

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
    end

  function automatic longint now_ticks();
    return (tdc_cycle + coarse_origin) * 1024;
  endfunction

  function automatic int symbol_value(longint symbol);
    return int'(mix(symbol, 17, 3) % 16);
  endfunction

  function automatic real rate_offset(longint symbol);
    real done;
    if (ramp_codewords == 0) return ppm;
    done = real'(symbol - first_symbol) / real'(ramp_codewords * CODEWORD_SYMBOLS);
    return done >= 1.0 ? ppm : ppm * done;
  endfunction

  // With several photons a symbol, photon m lies in data slot value % (16 / photons) + m * (16 / photons).
  function automatic real photon_time(longint symbol, int photon);
    real jitter;
    int slot;
    jitter = (real'(mix(symbol, 29 + photon, 7) % 1000000) / 1000000.0 - 0.5) * JITTER_SLOTS * slot_ticks;
    slot = photons == 1 ? symbol_value(symbol) : symbol_value(symbol) % (16 / photons) + photon * (16 / photons);
    return symbol_start[symbol] + (real'(slot) + 0.5) * slot_ticks + offset_ticks + jitter;
  endfunction

  always @(posedge tdc_clk) begin
    longint cycle_start;
    tdc_cycle++;

    for (int n = 0; n < LANES; n++)
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1) slot_active[n] = 0;

    // photons of this front-end cycle, in time order
    cycle_start = (tdc_cycle - FRONT_END_LATENCY + coarse_origin) * 1024;
    while (stream_on && next_start < real'(cycle_start + 1024)) begin
      symbol_start[next_symbol] = next_start;
      if (mix(next_symbol, 11, 13) % 1000 < PHOTON_SHARE) begin
        for (int m = 0; m < photons; m++) photon_ticks.push_back(longint'($floor(photon_time(next_symbol, m))));
        photon_sent[next_symbol] = 1;
        photons_offered += photons;
      end
      next_start += symbol_ticks * (1.0 + rate_offset(next_symbol) * 1.0e-6);
      next_symbol++;
    end

    // TDC time starts from the first event, so lane 0 offers events of its own until the stream starts.
    if (!slot_active[0] && front_end_on && !stream_on) begin
      longint ticks;
      ticks = cycle_start + longint'(mix(tdc_cycle, 0, 5) % 1024);
      slot_active[0] = 1;
      slot_data[0] = {STREAM_PIXEL, 18'(ticks / 1024), 10'(ticks % 1024)};
    end

    // Several photons a symbol can exceed the lanes at short symbols, so a photon that missed its
    // cycle is dropped rather than delayed.
    while (photons > 1 && photon_ticks.size() > 0 && photon_ticks[0] < cycle_start) begin
      void'(photon_ticks.pop_front());
      photons_dropped++;
    end
    for (int n = 0; n < (photons > 2 ? photons : 2); n++) begin
      if (!slot_active[n] && front_end_on && photon_ticks.size() > 0 && photon_ticks[0] < cycle_start + 1024) begin
        longint ticks;
        ticks = photon_ticks.pop_front();
        slot_active[n] = 1;
        slot_data[n] = {STREAM_PIXEL, 18'(ticks / 1024), 10'(ticks % 1024)};
      end
    end
    for (int n = 0; n < LANES; n++) begin
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // PHASE ERROR
  // At each advance of the base the photons' mean position in symbol S, less the centre of their
  // slot on the NCO, is the phase error. It is averaged over each NCO codeword.
  longint base_count = -1;
  real    error_sum[int];
  int     error_count[int];

  always @(posedge dut.u_symbol_nco.clk) begin
    if (core_rst_n && stream_on && dut.u_symbol_nco.base_valid === 1'b1) begin
      longint count;
      logic [43:0] base;
      real base_real;
      real error;
      real wrapped;
      count = base_count < 0 ? longint'(dut.u_symbol_nco.base_symbol)
                             : base_count + longint'(16'(dut.u_symbol_nco.base_symbol - 16'(base_count)));
      if (count != base_count && symbol_start.exists(count)) begin
        base = dut.u_symbol_nco.base;
        base_real = real'(base[43:16]) + real'(base[15:0]) / 65536.0;
        error = symbol_start[count] + offset_ticks - base_real;
        wrapped = error - 268435456.0 * $floor(error / 268435456.0 + 0.5);
        if (!error_sum.exists(int'(count / CODEWORD_SYMBOLS))) begin
          error_sum[int'(count / CODEWORD_SYMBOLS)] = 0.0;
          error_count[int'(count / CODEWORD_SYMBOLS)] = 0;
        end
        error_sum[int'(count / CODEWORD_SYMBOLS)] += wrapped;
        error_count[int'(count / CODEWORD_SYMBOLS)]++;
      end
      if (base_count >= 0 || symbol_start.exists(count)) base_count = count;
    end
  end

  // DECODER
  // Every beat is taken. A codeword is the NCO codeword that the stream was in one codeword before
  // its last beat. In every codeword that the stream fills, each symbol whose photon was offered
  // must hold early or late in the slot of its value and nothing elsewhere. The decoder answers
  // every codeword at once with the true slot's posterior for every symbol, one word a clk_hi cycle.
  logic [63:0] beats[$];
  int     codewords_received = 0;
  int     codewords_judged = 0;
  longint symbols_missing = 0;
  int     answer_codeword[$];
  int     answer_tag[$];
  int     answer_word = 0;
  logic [31:0] answer_codes[$];                       // the codes of each word to answer, limit run

  function automatic longint stream_symbol_at(real ticks);
    longint symbol;
    symbol = first_symbol + longint'($floor((ticks - symbol_start[first_symbol]) / symbol_ticks));
    if (symbol >= next_symbol) symbol = next_symbol - 1;
    while (symbol > first_symbol && symbol_start[symbol] > ticks) symbol--;
    while (symbol + 1 < next_symbol && symbol_start[symbol + 1] <= ticks) symbol++;
    return symbol;
  endfunction

  always @(posedge clk_hi) begin
    if (dec_symbol_valid === 1'b1 && dec_rst_n && core_rst_n) begin
      beats.push_back(dec_symbol_data);
      if (dec_symbol_last === 1'b1 || beats.size() == CODEWORD_BEATS) begin
        if (dec_symbol_last !== 1'b1 || beats.size() != CODEWORD_BEATS)
          fail($sformatf("codeword of %0d beats, last flag %0b", beats.size(), dec_symbol_last));
        codeword_done(dec_symbol_tag);
      end
    end
  end

  function automatic void codeword_done(logic [3:0] tag);
    int index;
    int checked;
    int missing;
    int first_missing;
    codewords_received++;
    index = stream_on ? int'(stream_symbol_at(real'(now_ticks())) / CODEWORD_SYMBOLS) - 1 : -1;
    checked = 0;
    missing = 0;
    first_missing = -1;
    if (test != "limit" && index >= 0 && longint'(index) * CODEWORD_SYMBOLS >= first_symbol) begin
      for (int q = 0; q < CODEWORD_SYMBOLS; q++) begin
        longint number;
        logic [31:0] word;
        int value;
        bit right;
        number = longint'(index) * CODEWORD_SYMBOLS + q;
        word = q % 2 ? beats[q / 2][63:32] : beats[q / 2][31:0];
        value = symbol_value(number);
        right = 1;
        for (int j = 0; j < 16; j++)
          if (j == value && photon_sent.exists(number)) right &= word[2 * j +: 2] == 2'd1 || word[2 * j +: 2] == 2'd2;
          else right &= word[2 * j +: 2] == 2'd0;
        if (photon_sent.exists(number)) checked++;
        if (!right) begin
          missing++;
          if (first_missing < 0) first_missing = q;
        end
      end
      codewords_judged++;
      symbols_missing += missing;
      if (missing != 0)
        fail($sformatf("codeword %0d (NCO codeword %0d): %0d of %0d symbols with photons have a code outside their slot, the first at position %0d",
                       codewords_received, index, missing, checked, first_missing));
    end
    if (test == "limit") begin
      answer_codeword.push_back(index);
      answer_tag.push_back(tag);
      for (int q = 0; q < CODEWORD_SYMBOLS; q++) answer_codes.push_back(q % 2 ? beats[q / 2][63:32] : beats[q / 2][31:0]);
    end else if (index >= 0) begin
      answer_codeword.push_back(index);
      answer_tag.push_back(tag);
    end
    note($sformatf("codeword %0d, NCO codeword %0d, %0d photons, %0d symbols wrong, phase error %0.2f ticks",
                   codewords_received, index, checked, missing, codeword_error(index)));
    beats.delete();
  endfunction

  function automatic real codeword_error(int index);
    if (!error_count.exists(index) || error_count[index] == 0) return 0.0;
    return error_sum[index] / real'(error_count[index]);
  endfunction

  function automatic logic [31:0] posterior(longint symbol);
    logic [31:0] word;
    int value;
    value = symbol_value(symbol);
    for (int b = 0; b < 4; b++) word[8*b +: 8] = value[b] ? 8'sd127 : -8'sd128;
    return word;
  endfunction

  always @(posedge clk_hi) begin
    if (dec_extrinsic_valid === 1'b1 && dec_extrinsic_ready === 1'b1) begin
      answer_word++;
      if (answer_codes.size() > 0) void'(answer_codes.pop_front());
      if (answer_word == CODEWORD_SYMBOLS) begin
        answer_word = 0;
        void'(answer_codeword.pop_front());
        void'(answer_tag.pop_front());
      end
    end
    if (answer_codeword.size() > 0 && dec_rst_n) begin
      dec_extrinsic_valid <= 1;
      dec_extrinsic_tag <= 4'(answer_tag[0]);
      dec_extrinsic_last <= answer_word == CODEWORD_SYMBOLS - 1;
      dec_extrinsic_data <= test == "limit" ? limit_posterior(answer_codes[0])
                                            : posterior(longint'(answer_codeword[0]) * CODEWORD_SYMBOLS + answer_word);
    end else begin
      dec_extrinsic_valid <= 0;
      dec_extrinsic_last <= 0;
    end
  end

  // BRING-UP AND GRID
  // The anchor sits on a 4,096-tick grid with symbol 0, so the base time and symbol give the tick of
  // symbol 0, and the stream is laid on the NCO's symbols from there.
  task automatic bring_up();
    coarse_origin = longint'(mix(seed, 1, 2) % 200000);
    #(37.0 + (seed % 13) * 3.1);
    #(100.0);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);
    if (low_rate) begin
      write_reg(REG_RATE, 1);
      poll_reg(REG_CLOCK_STATUS, 32'h1C, 32'h08, 5000.0, "core clock on clk_lo");
    end else write_reg(REG_PERIOD_HI, 32'($rtoi(symbol_ticks * 65536.0 + 0.5)));
    if (!low_rate) write_reg(REG_RECIP_HI, 32'($rtoi(67108864.0 / symbol_ticks + 0.5)));
    write_reg(REG_ACQ_BIN_TICKS, 32'($rtoi(slot_ticks / 64.0 * 256.0 + 0.5)));
    write_reg(REG_CORE_TICKS_HI, 32'($rtoi(clk_hi_nominal * 4096.0 / 10.0 + 0.5)));
    write_reg(REG_LOOP_GAINS, 32'((ki << 8) | kp));
  endtask

  task automatic start_stream();
    logic [31:0] base;
    logic [31:0] symbol;
    longint anchor;
    longint expected;
    longint zero_tick;
    front_end_on = 1;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, "TDC time valid");
    repeat (20) @(posedge tdc_clk);
    read_reg(REG_NCO_TIME, base);
    read_reg(REG_NCO_SYMBOL, symbol);
    anchor = longint'(base[27:0]) - (longint'(symbol[15:0]) * longint'($rtoi(symbol_ticks * 65536.0 + 0.5))) / 65536;
    expected = now_ticks() - longint'(real'(16 + symbol[15:0]) * symbol_ticks);
    zero_tick = expected + ((anchor - expected) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28) - (1 << 27);
    first_symbol = (now_ticks() - zero_tick) / longint'(symbol_ticks) + 8;
    next_symbol = first_symbol;
    next_start = real'(zero_tick) + real'(first_symbol) * symbol_ticks;
    note($sformatf("NCO symbol %0d at base %0d, symbol 0 at tick %0d, stream from symbol %0d, %0.1f ppm%0s, %0.1f ticks off the slot centre, KP %0d KI %0d",
                   symbol[15:0], base[27:0], zero_tick, first_symbol, ppm,
                   ramp_codewords == 0 ? "" : $sformatf(" reached over %0d codewords", ramp_codewords), offset_ticks, kp, ki));
    stream_on = 1;
    write_reg(REG_CONTROL, 32'h2);
  endtask

  // JUDGEMENT
  // Every codeword after the first whole one is judged. The last settle_codewords must show a mean
  // phase error under settle_ticks, and the period correction must have taken up the rate offset.
  task automatic judge();
    logic [31:0] data;
    real standing;
    real correction;
    real expected;
    int last;
    read_reg(REG_NCO_PERIOD, data);
    correction = real'(longint'(data[28:0]) - longint'($rtoi(symbol_ticks * 65536.0 + 0.5)));
    expected = symbol_ticks * ppm * 1.0e-6 * 65536.0;
    note($sformatf("P_ADJ %0.0f units of 2^-16 ticks, the rate offset is %0.1f", correction, expected));
    if (correction - expected > 0.1 * (expected < 0 ? -expected : expected) + 4.0
        || expected - correction > 0.1 * (expected < 0 ? -expected : expected) + 4.0)
      fail($sformatf("period correction %0.0f units, the rate offset is %0.1f", correction, expected));
    last = answer_codeword.size() > 0 ? answer_codeword[answer_codeword.size() - 1] : -1;
    standing = 0.0;
    for (int c = last - settle_codewords + 1; c <= last; c++) standing += codeword_error(c) / real'(settle_codewords);
    note($sformatf("STANDING PHASE ERROR %0.2f ticks over NCO codewords %0d to %0d, %0d codewords judged, %0d photons, %0d symbols wrong",
                   standing, last - settle_codewords + 1, last, codewords_judged, photons_offered, symbols_missing));
    if (standing > settle_ticks || standing < -settle_ticks)
      fail($sformatf("standing phase error %0.2f ticks after %0d codewords", standing, codewords_judged));
    read_reg(REG_RING_LATE, data);
    if (data[15:0] != 0) fail($sformatf("RING_LATE %0d", data[15:0]));
    read_reg(REG_RING_OVERRUN, data);
    if (data[15:0] != 0) fail($sformatf("RING_OVERRUN %0d", data[15:0]));
    read_reg(REG_EXT_DROPPED, data);
    if (data[15:0] != 0) fail($sformatf("EXT_DROPPED %0d", data[15:0]));
  endtask

  // LIMIT RUN
  // At KP 31 and KI 0 each word steps P_adj by e 2^-16 ticks and leaves the phase alone. The
  // decoder answers every word with the slot whose posterior gives the largest error of the sign
  // wanted, worked out as the error detector does, so that no word steps P_adj back from a limit.
  // A period 128 ticks short is below the core cycle at high rate, where the base could no longer
  // keep up, so the limits are reached in low-rate mode. P_adj is driven beyond 32 ticks at high
  // rate, saturates in the shift to low rate, takes further steps there, and is shifted back.
  localparam logic [28:0] LIMIT_HIGH = 29'h007F_FFFF;  // PERIOD_ADJUST_MAX >>> 16
  localparam logic [28:0] LIMIT_LOW = 29'h1F80_0000;   // PERIOD_ADJUST_MIN >>> 16
  localparam logic [28:0] QUARTER_HIGH = 29'h001F_FFFF;
  localparam logic [28:0] QUARTER_LOW = 29'h1FE0_0000;
  localparam logic [28:0] ENTRY_HIGH = 29'h0021_0000;  // 33 ticks
  localparam logic [28:0] ENTRY_LOW = 29'h1FDF_0000;
  localparam int LIMIT_STEPS = 2048;                   // steps past the limit before it is read
  localparam int LIMIT_READS = 16;

  int     limit_sign = 1;
  longint limit_words_against = 0;
  longint steps_up = 0;
  longint steps_down = 0;

  always @(posedge dut.u_symbol_nco.loop_clk)
    if (dut.u_symbol_nco.step_apply === 1'b1) begin
      if ($signed(dut.u_symbol_nco.period_step) > 0) steps_up++;
      if ($signed(dut.u_symbol_nco.period_step) < 0) steps_down++;
    end

  function automatic int detector_error(logic [31:0] llrs, logic [31:0] codes);
    int metric[16];
    int maximum;
    int weight;
    int early;
    int late;
    int total;
    int difference;
    maximum = -100000;
    for (int j = 0; j < 16; j++) begin
      metric[j] = 0;
      for (int b = 0; b < 4; b++) if (j[b]) metric[j] += int'($signed(llrs[8*b +: 8]));
      if (metric[j] > maximum) maximum = metric[j];
    end
    early = 0;
    late = 0;
    total = 0;
    for (int j = 0; j < 16; j++) begin
      weight = (maximum - metric[j]) / 16 < 8 ? 128 >> ((maximum - metric[j]) / 16) : 0;
      total += weight;
      if (codes[2 * j +: 2] == 2'd1) early += weight;
      if (codes[2 * j +: 2] == 2'd2) late += weight;
    end
    difference = late - early;
    if (total >= 2048) return difference >>> 3;
    if (total >= 1024) return difference >>> 2;
    if (total >= 512) return difference >>> 1;
    if (total >= 256) return difference;
    return difference * 2;
  endfunction

  function automatic logic [31:0] limit_posterior(logic [31:0] codes);
    logic [31:0] word;
    logic [31:0] best_word;
    int best;
    best = -100000;
    best_word = 0;
    for (int j = 0; j < 32; j++) begin
      int error;
      for (int b = 0; b < 4; b++) word[8*b +: 8] = !j[b] ? -8'sd128 : j[4] ? 8'sd0 : 8'sd127;
      error = limit_sign * detector_error(word, codes);
      if (error > best) begin
        best = error;
        best_word = word;
      end
    end
    if (best < 0) limit_words_against++;
    return best_word;
  endfunction

  task automatic check_period(logic [28:0] expected, string what);
    logic [31:0] data;
    read_reg(REG_NCO_PERIOD, data);
    note($sformatf("NCO_PERIOD 0x%08h %s, expected 0x%08h", data, what, expected));
    if (data[28:0] !== expected) fail($sformatf("NCO_PERIOD 0x%08h %s, expected 0x%08h", data, what, expected));
  endtask

  task automatic switch_rate(bit low);
    write_reg(REG_RATE, 32'(low));
    poll_reg(REG_CLOCK_STATUS, 32'h1C, low ? 32'h08 : 32'h04, 50000.0,
             low ? "switch to low rate" : "switch to high rate");
  endtask

  // High rate: the loop runs until NCO_PERIOD lies beyond the entry, then stops.
  task automatic drive_beyond(int sign, logic [28:0] entry, string what);
    logic [31:0] data;
    real limit;
    real start;
    int distance;
    limit_sign = sign;
    write_reg(REG_CONTROL, 32'h2);
    start = $realtime;
    limit = $realtime + 20.0 * real'(CODEWORD_SYMBOLS) * symbol_ps / 1000.0;
    do begin
      #(2000.0);
      read_reg(REG_NCO_PERIOD, data);
      distance = sign * (int'(data[28:0]) - int'(entry));
    end while (distance < 0 && $realtime < limit);
    write_reg(REG_CONTROL, 32'h0);
    if (distance < 0) fail($sformatf("P_adj has not passed %s within %0.0f us: NCO_PERIOD 0x%08h", what,
                                     (limit - start) / 1000.0, data));
    else note($sformatf("NCO_PERIOD 0x%08h beyond %s after %0.0f us", data, what, ($realtime - start) / 1000.0));
  endtask

  // Low rate: the loop steps on past the limit, which NCO_PERIOD must then show at every read.
  task automatic hold_limit(int sign, logic [28:0] expected, string what);
    logic [31:0] data;
    real limit;
    longint steps;
    longint steps_start;
    longint against_start;
    int wrong;
    limit_sign = sign;
    steps_start = sign > 0 ? steps_up : steps_down;
    against_start = limit_words_against;
    write_reg(REG_CONTROL, 32'h2);
    limit = $realtime + 3.0 * real'(CODEWORD_SYMBOLS) * 40.0;
    do begin
      #(2000.0);
      steps = (sign > 0 ? steps_up : steps_down) - steps_start;
    end while (steps < LIMIT_STEPS && $realtime < limit);
    wrong = 0;
    repeat (LIMIT_READS) begin
      read_reg(REG_NCO_PERIOD, data);
      if (data[28:0] !== expected) begin
        if (wrong == 0) fail($sformatf("NCO_PERIOD 0x%08h at %s, expected 0x%08h", data, what, expected));
        wrong++;
      end
      #(1000.0);
    end
    write_reg(REG_CONTROL, 32'h0);
    steps = (sign > 0 ? steps_up : steps_down) - steps_start;
    note($sformatf("NCO_PERIOD 0x%08h at %s in %0d of %0d reads, %0d steps taken there, %0d words against the sign",
                   expected, what, LIMIT_READS - wrong, LIMIT_READS, steps, limit_words_against - against_start));
    if (steps < LIMIT_STEPS) fail($sformatf("%0d steps of the loop at %s, fewer than %0d", steps, what, LIMIT_STEPS));
    if (limit_words_against != against_start)
      fail($sformatf("%0d words answered against the sign at %s, so the reads do not show the limit alone",
                     limit_words_against - against_start, what));
  endtask

  task automatic limit_run();
    logic [31:0] data;
    logic [28:0] period_hi;
    logic [28:0] period_lo;
    int overrun;
    read_reg(REG_PERIOD_HI, data);
    period_hi = data[28:0];
    read_reg(REG_PERIOD_LO, data);
    period_lo = data[28:0];

    drive_beyond(1, period_hi + ENTRY_HIGH, "+33 ticks");
    switch_rate(1);
    check_period(period_lo + LIMIT_HIGH, "in low-rate mode from beyond +32 ticks");
    hold_limit(1, period_lo + LIMIT_HIGH, "+128 ticks");
    switch_rate(0);
    check_period(period_hi + QUARTER_HIGH, "in high-rate mode from +128 ticks");

    drive_beyond(-1, period_hi + ENTRY_LOW, "-33 ticks");
    switch_rate(1);
    check_period(period_lo + LIMIT_LOW, "in low-rate mode from beyond -32 ticks");
    hold_limit(-1, period_lo + LIMIT_LOW, "-128 ticks");
    switch_rate(0);
    check_period(period_hi + QUARTER_LOW, "in high-rate mode from -128 ticks");

    read_reg(REG_RING_OVERRUN, data);
    overrun = data[15:0];
    read_reg(REG_EXT_DROPPED, data);
    note($sformatf("LIMIT RUN %0d codewords, %0d photons offered, %0d dropped at the lanes, %0d words answered against the sign, RING_OVERRUN %0d, EXT_DROPPED %0d",
                   codewords_received, photons_offered, photons_dropped, limit_words_against, overrun, data[15:0]));
  endtask

  initial begin
    #(0.01);
    if (test != "rate" && test != "limit") begin
      fail($sformatf("unknown test %s", test));
      finish_bench();
    end
    bring_up();
    start_stream();
    if (test == "limit") limit_run();
    else begin
      while (codewords_judged < codewords) #(1000.0);
      judge();
    end
    finish_bench();
  end

endmodule
