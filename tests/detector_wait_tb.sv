module detector_wait_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import slot_sync_model_pkg::*;

  localparam int LANES = 4;
  localparam int AHB_BOUND = 70;
  localparam logic [3:0] TRAFFIC_PIXEL = 15;
  localparam int FRONT_END_LATENCY = 3;
  localparam int KP = 31;                  // no phase step for any error
  localparam int KI = 0;                   // one period step of 2^-16 ticks per unit of error

  // SETTINGS
  real   clk_hi_period = 9.009;
  real   clk_lo_period = 25.0;
  real   tdc_period = 10.0;
  real   hclk_period = 20.0;
  real   scan_period = 40.0;
  int    seed = 1;
  real   time_limit = 400000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_hi_period));
    void'($value$plusargs("seed=%d", seed));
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
  initial begin
    #(1.0);
    while ($realtime < time_limit) #(1000.0);
    fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
    finish_bench();
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                              output bit error);
    int cycles;
    @(posedge hclk);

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
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data & mask, expected & mask));
  endtask

  // FRONT END
  // Each lane offers an event in about half of the tdc_clk cycles, at a random time in the cycle, so
  // that the codewords carry early, late and several codes in random slots.
  longint tdc_cycle = 0;
  longint coarse_origin = 0;
  bit     front_end_on = 0;
  bit     lane_active[LANES] = '{0, 0, 0, 0};

  always @(posedge tdc_clk) begin
    tdc_cycle++;
    for (int n = 0; n < LANES; n++) begin
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1) lane_active[n] = 0;
      if (!lane_active[n] && front_end_on && mix(tdc_cycle, n, 1) % 2 == 0) begin
        longint ticks;
        ticks = (tdc_cycle - FRONT_END_LATENCY + coarse_origin) * TICKS_PER_CYCLE
              + longint'(mix(tdc_cycle, n, 2) % TICKS_PER_CYCLE);
        tdc_data[32 * n +: 32] <= event_word(TRAFFIC_PIXEL, ticks);
        lane_active[n] = 1;
      end
      tdc_valid[n] <= lane_active[n];
    end
  end

  // DECODER, SYMBOL SIDE
  // Every beat is taken. The codes of each complete codeword are kept under its tag.
  logic [63:0] beats[$];
  logic [31:0] codeword_codes[int][CODEWORD_SYMBOLS];
  int          codewords_received = 0;
  int          last_tag = -1;

  always @(posedge clk_hi) begin
    if (dec_symbol_valid === 1'b1 && dec_symbol_ready === 1'b1) begin
      beats.push_back(dec_symbol_data);
      if (dec_symbol_last === 1'b1) begin
        if (beats.size() != CODEWORD_BEATS) fail($sformatf("dec_symbol_last on beat %0d", beats.size()));
        foreach (beats[w]) begin
          codeword_codes[int'(dec_symbol_tag)][2 * w] = beats[w][31:0];
          codeword_codes[int'(dec_symbol_tag)][2 * w + 1] = beats[w][63:32];
        end
        last_tag = dec_symbol_tag;
        codewords_received++;
        note($sformatf("codeword %0d received with tag %0d", codewords_received, last_tag));
        beats.delete();
      end
    end
    dec_symbol_ready <= core_rst_n && dec_rst_n;
  end

  // DECODER, EXTRINSIC SIDE
  // A script of words goes out back to back, one a clk_hi cycle while ready is high. Each word's
  // position is counted here as the port counts it, from the word after the last dec_extrinsic_last.
  typedef struct {
    logic [3:0]  tag;
    bit          last;
    logic [31:0] data;
  } word_t;

  word_t  script[$];
  int     script_index = 0;
  int     position = 0;
  int     held_tag = -1;
  longint period_expected = 0;
  int     words_used = 0;
  int     errors_nonzero = 0;
  int     words_dropped = 0;
  int     length_errors = 0;

  function automatic void add_word(logic [3:0] tag, bit last);
    word_t word;
    word.tag = tag;
    word.last = last;
    for (int b = 0; b < 4; b++) word.data[8 * b +: 8] = 8'(mix(script.size(), b, 3));
    script.push_back(word);
  endfunction

  function automatic void word_taken(word_t word);
    if (int'(word.tag) == held_tag && position < CODEWORD_SYMBOLS) begin
      int error;
      error = detector_error(codeword_codes[held_tag][position], word.data);
      period_expected += error;            // (error x 2^16) >>> KI in 2^-32 ticks
      words_used++;
      if (error != 0) errors_nonzero++;
    end else begin
      words_dropped++;
    end
    if (word.last && position != CODEWORD_SYMBOLS - 1) length_errors++;
    position = word.last ? 0 : position + 1;
  endfunction

  always @(posedge clk_hi) begin
    if (dec_extrinsic_valid === 1'b1 && dec_extrinsic_ready === 1'b1) begin
      word_taken(script[script_index]);
      script_index++;
    end
    if (script_index < script.size()) begin
      dec_extrinsic_valid <= 1;
      dec_extrinsic_tag <= script[script_index].tag;
      dec_extrinsic_last <= script[script_index].last;
      dec_extrinsic_data <= script[script_index].data;
    end else begin
      dec_extrinsic_valid <= 0;
      dec_extrinsic_last <= 0;
    end
  end

  // DETECTOR WAIT PROBE
  // Positions of the words that waited a cycle, read inside the design for the check alone
  int waited_positions[$];
  int expected_waits[$] = '{0, 0, 0, 0, 8};

  always @(posedge dut.detector_clk) begin
    if (dut.u_error_detector.extrinsic_stall === 1'b1)
      waited_positions.push_back(int'(dut.u_error_detector.extrinsic_position));
  end

  // TEST
  logic [31:0] period_before;
  logic [31:0] period_after;
  logic [31:0] dropped_before;
  logic [31:0] length_errors_before;
  longint      correction;

  initial begin
    int unknown_tag;

    coarse_origin = longint'(mix(seed, 1, 4) % 200000);
    #(137.0 + (seed % 13) * 3.1);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);

    write_reg(REG_LOOP_GAINS, (KI << 8) | KP);
    write_reg(REG_CONTROL, 32'h1 << CONTROL_LOOP);
    front_end_on = 1;

    // The first codeword starts at the anchor, before the first photons are mapped, so the words
    // go back against the second, whose buffer is held once its last beat is taken.
    while (codewords_received < 2 && $realtime < time_limit) #(100.0);
    held_tag = last_tag;
    unknown_tag = held_tag ^ 8;
    read_reg(REG_NCO_PERIOD, period_before);
    read_reg(REG_EXT_DROPPED, dropped_before);
    read_reg(REG_EXT_LENGTH_ERRORS, length_errors_before);

    // Four codewords cut short at 5 words, then a longer one. Position 4 reads word 2 of the buffer,
    // and position 0 right after it reads word 0 from the same SRAM, so the first word after each
    // cut waits, and each wait leaves the core one more word behind the decoder.
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < 5; p++) add_word(4'(held_tag), p == 4);

    // Positions 5 to 7 carry an unknown tag and are dropped. The backlog of four words closes the
    // gap, so position 8 (word 4 of the buffer) follows the read of word 2 at once and waits as well.
    for (int p = 0; p < 40; p++) add_word(4'(p >= 5 && p <= 7 ? unknown_tag : held_tag), 0);

    while (script_index < script.size() && $realtime < time_limit) @(posedge clk_hi);
    if (script_index < script.size()) fail($sformatf("%0d of %0d extrinsic words taken", script_index, script.size()));
    #(2000.0);

    // CHECKS
    read_reg(REG_NCO_PERIOD, period_after);
    correction = longint'(period_after[28:0]) - longint'(period_before[28:0]);
    note($sformatf("%0d words used, %0d of them with an error, %0d dropped, %0d length errors", words_used,
                   errors_nonzero, words_dropped, length_errors));
    note($sformatf("loop period correction %0d, expected %0d", correction, period_expected));
    if (correction != period_expected) fail($sformatf("loop period correction %0d, expected %0d", correction,
                                                      period_expected));
    if (errors_nonzero < words_used / 2)
      fail($sformatf("only %0d of %0d words carry an error", errors_nonzero, words_used));
    expect_reg(REG_EXT_DROPPED, dropped_before + words_dropped, 32'hFFFF, "EXT_DROPPED");
    expect_reg(REG_EXT_LENGTH_ERRORS, length_errors_before + length_errors, 32'hFFFF, "EXT_LENGTH_ERRORS");

    note($sformatf("words that waited a cycle, by position: %p", waited_positions));
    if (waited_positions != expected_waits)
      fail($sformatf("waits at positions %p, expected %p", waited_positions, expected_waits));
    finish_bench();
  end

endmodule
