module dropout_slow_reader_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LANES = 4;
  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam int AHB_BOUND = 70;
  localparam int FRONT_END_LATENCY = 2;
  localparam int PHOTON_SYMBOLS = 500;             // a codeword written under traffic has more

  // Register accesses, the discard handshake and the core's drain before the stream can end
  localparam real ENTRY_MARGIN_NS = 5000.0;

  // REGISTERS
  localparam logic [15:0] REG_RATE = 16'h0004;
  localparam logic [15:0] REG_CLOCK_STATUS = 16'h0008;
  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam logic [15:0] REG_RING_OVERRUN = 16'h0164;

  // SETTINGS
  // The high-rate values are those of release 1.0 (clk_hi 9.009 ns, 10 ns symbols), which the
  // registers hold from reset. At low rate the symbol lasts 40 ns and every time scales by four.
  real clk_hi_period = 9.009;
  real clk_lo_period = 25.0;
  real tdc_period = 10.0;
  real hclk_period = 20.0;
  real scan_period = 40.0;
  bit  low_rate = 0;
  int  seed = 1;
  int  last_case = 5;
  bit  keep_going = 0;
  real symbol_ns;
  real codeword_ns;

  initial begin
    void'($value$plusargs("low=%d", low_rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("last_case=%d", last_case));
    void'($value$plusargs("keep_going=%d", keep_going));
    symbol_ns = low_rate ? 40.0 : 10.0;
    codeword_ns = real'(CODEWORD_SYMBOLS) * symbol_ns;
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
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(dec_symbol_ready),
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
      $display("DROPOUT SLOW READER PASS");
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $error("DROPOUT SLOW READER FAIL");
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

  // Returns the time of the first read that matched, or -1 if none did within the timeout
  task automatic poll_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, real timeout_ns,
                          output real matched_at);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_ns;
    matched_at = -1.0;
    do read_reg(address, data);
    while ((data & mask) != (expected & mask) && $realtime < limit);
    if ((data & mask) == (expected & mask)) matched_at = $realtime;
  endtask

  // FRONT END
  // Each lane offers an event in a quarter of the tdc_clk cycles, at most one a core cycle at
  // low rate, and holds it while tdc_ready is low. The front end is reset with the tdc side.
  longint tdc_cycle = 0;
  bit     front_end_on = 0;
  bit     slot_active[LANES];
  logic [31:0] slot_data[LANES];

  initial
    for (int n = 0; n < LANES; n++) begin
      slot_active[n] = 0;
      slot_data[n] = 0;
    end

  always @(posedge tdc_clk) begin
    tdc_cycle++;
    for (int n = 0; n < LANES; n++) begin
      if (tdc_valid[n] === 1'b1 && tdc_ready[n] === 1'b1) slot_active[n] = 0;
      if (!tdc_rst_n) slot_active[n] = 0;
      if (!slot_active[n] && front_end_on && tdc_rst_n && (mix(tdc_cycle, n, 3) % 4) == 0) begin
        longint ticks;
        ticks = (tdc_cycle - FRONT_END_LATENCY) * 1024 + longint'(mix(tdc_cycle, n, 5) % 1024);
        slot_active[n] = 1;
        slot_data[n] = {4'd0, 18'(ticks / 1024), 10'(ticks % 1024)};
      end
      tdc_valid[n] <= slot_active[n];
      tdc_data[32 * n +: 32] <= slot_active[n] ? slot_data[n] : 32'h0;
    end
  end

  // DECODER
  // The decoder takes one beat every beat_ns while it has one, at the first clk_hi edge at or
  // after the time due, so it never takes two beats closer than beat_ns less a clk_hi period.
  // A stall holds ready low.
  real beat_ns = 20.0;
  real next_take = 0.0;
  bit  stalled = 0;

  always @(posedge clk_hi) begin
    if (dec_symbol_valid === 1'b1 && dec_symbol_ready === 1'b1) begin
      next_take = next_take + beat_ns;
      if (next_take < $realtime) next_take = $realtime + beat_ns;
      take_beat();
    end
    dec_symbol_ready <= !stalled && dec_rst_n && ($realtime + clk_hi_period >= next_take - 0.001);
  end

  // RING PROBES
  // Each codeword is followed by the core clock edge that completed it, from the ring to the
  // port. The dropout request is taken at the first core edge at which the branch control sees
  // it, so a codeword completed at that edge or before was complete when the dropout started.
  real    complete_edge[$];        // completed, still in the ring
  real    leaving_edge[$];         // left the ring, not yet taken at the port
  int     ring_starts = 0;
  int     ring_completions = 0;
  int     ring_departures = 0;
  real    request_edge = -1.0;
  bit     request_seen = 0;
  bit     in_dropout = 0;          // from the write of the dropout bit to its clear

  always @(posedge dut.u_branch_control.clk) begin
    if (core_rst_n && dut.u_branch_control.dropout_request === 1'b1 && !request_seen) begin
      request_seen = 1;
      request_edge = $realtime;
    end else if (dut.u_branch_control.dropout_request === 1'b0) begin
      request_seen = 0;
    end
  end

  always @(posedge dut.u_symbol_ring.clk) begin
    if (core_rst_n) begin
      if (dut.u_symbol_ring.write_start === 1'b1) ring_starts++;
      if (dut.u_symbol_ring.write_continue === 1'b1 && dut.u_symbol_ring.closing_position === 12'd3779) begin
        ring_completions++;
        complete_edge.push_back($realtime);
      end
      if (dut.u_symbol_ring.stream_finish === 1'b1) begin
        ring_departures++;
        if (complete_edge.size() == 0) fail("a codeword left the ring that the probe did not see complete");
        else begin
          if (in_dropout && complete_edge[0] > request_edge)
            fail($sformatf("a codeword completed %0.0f ns after the dropout request left the ring",
                           complete_edge[0] - request_edge));
          leaving_edge.push_back(complete_edge.pop_front());
        end
      end
    end
  end

  // RECEIVED CODEWORDS
  int     beats = 0;
  int     nonzero_symbols = 0;
  int     codewords_received = 0;
  real    received_edge[$];        // completion edge of each codeword taken
  int     received_symbols[$];     // symbols with a code

  task automatic take_beat();
    beats++;
    nonzero_symbols += int'(dec_symbol_data[31:0] != 32'd0) + int'(dec_symbol_data[63:32] != 32'd0);
    if ($isunknown(dec_symbol_last)) fail("dec_symbol_last unknown");
    else if (dec_symbol_last || beats == CODEWORD_BEATS) begin
      if (!dec_symbol_last || beats != CODEWORD_BEATS)
        fail($sformatf("codeword of %0d beats, last flag %0b", beats, dec_symbol_last));
      codewords_received++;
      received_symbols.push_back(nonzero_symbols);
      if (leaving_edge.size() == 0) begin
        fail("a codeword was taken at the port that did not leave the ring");
        received_edge.push_back(-1.0);
      end else received_edge.push_back(leaving_edge.pop_front());
      beats = 0;
      nonzero_symbols = 0;
    end
  endtask

  task automatic wait_codewords(int count, real timeout_ns, string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (codewords_received < count && $realtime < limit) #(100.0);
    if (codewords_received < count)
      fail($sformatf("%s: %0d codewords taken within %0.0f ns, expected %0d", what, codewords_received, timeout_ns, count));
  endtask

  // SEQUENCE
  task automatic bring_up();
    real matched_at;
    #(37.0 + (seed % 13) * 3.1);
    #(100.0);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    repeat (8) @(posedge hclk);
    if (low_rate) begin
      write_reg(REG_RATE, 32'h1);
      poll_reg(REG_CLOCK_STATUS, 32'h1C, 32'h08, 5000.0, matched_at);
      if (matched_at < 0.0) fail("switch to low rate not done within 5 us");
    end
    front_end_on = 1;
    poll_reg(REG_STATUS, 32'h8, 32'h8, 5000.0, matched_at);
    if (matched_at < 0.0) fail("TDC time not valid within 5 us");
  endtask

  // A dropout settle_ns after a stall. Only the codewords complete at the request may leave the
  // ring, each must carry photons, and STATUS bit 0 must rise once the last of them has left.
  // Each codeword complete at the request has at most 1,890 beats still to stream, at the
  // decoder's rate, and the entry margin covers the rest.
  task automatic dropout_case(int index, real period, real stall_ns, real settle_ns);
    string what;
    real   write_time;
    real   entry_bound;
    real   active_at;
    real   exit_time;
    int    complete;
    int    departures_before;
    int    received_before;
    int    starts_before;
    logic [31:0] overrun_before;
    logic [31:0] overrun_after;

    what = $sformatf("case %0d, one beat every %0.1f ns, %0.0f us after a %0.0f us stall", index, period,
                     settle_ns / 1000.0, stall_ns / 1000.0);
    beat_ns = period;
    if (stall_ns > 0.0) begin
      stalled = 1;
      #(stall_ns);
      stalled = 0;
    end
    #(settle_ns);
    read_reg(REG_RING_OVERRUN, overrun_before);

    departures_before = ring_departures;
    received_before = codewords_received;
    starts_before = ring_starts;
    write_time = $realtime;
    in_dropout = 1;
    write_reg(REG_CONTROL, 32'h1);
    wait (request_seen);
    complete = complete_edge.size();
    note($sformatf("%s: dropout requested, %0d codewords complete in the ring, %0d beats taken of the one at the port",
                   what, complete, beats));

    entry_bound = real'(complete * CODEWORD_BEATS) * period + ENTRY_MARGIN_NS;
    poll_reg(REG_STATUS, 32'h1, 32'h1, entry_bound, active_at);
    if (active_at < 0.0) begin
      fail($sformatf("%s: STATUS bit 0 still low %0.0f ns after the write, %0d codewords left the ring", what,
                     entry_bound, ring_departures - departures_before));
      #(real'(CODEWORD_BEATS) * period);
    end else note($sformatf("%s: STATUS bit 0 high %0.0f ns after the write, %0d codewords left the ring", what,
                        active_at - write_time, ring_departures - departures_before));

    if (ring_departures - departures_before != complete)
      fail($sformatf("%s: %0d codewords left the ring in the dropout, %0d were complete at the request", what,
                     ring_departures - departures_before, complete));
    if (ring_starts != starts_before)
      fail($sformatf("%s: the writer started %0d codewords in the dropout", what, ring_starts - starts_before));

    // beats still in the symbol FIFO at the rise
    #(20.0 * period + 2000.0);
    for (int k = received_before; k < codewords_received; k++) begin
      if (received_edge[k] > request_edge)
        fail($sformatf("%s: codeword %0d, completed %0.0f ns after the request, was streamed", what, k + 1,
                       received_edge[k] - request_edge));
      else if (received_symbols[k] < PHOTON_SYMBOLS)
        fail($sformatf("%s: codeword %0d streamed in the dropout has %0d symbols with a code", what, k + 1,
                       received_symbols[k]));
    end
    read_reg(REG_RING_OVERRUN, overrun_after);
    if (overrun_after[15:0] != overrun_before[15:0])
      fail($sformatf("%s: RING_OVERRUN grew by %0d in the dropout", what, overrun_after[15:0] - overrun_before[15:0]));

    exit_time = $realtime;
    write_reg(REG_CONTROL, 32'h0);
    in_dropout = 0;
    poll_reg(REG_STATUS, 32'h1, 32'h0, 5000.0, active_at);
    if (active_at < 0.0) fail($sformatf("%s: STATUS bit 0 still high 5 us after the dropout bit was cleared", what));
    writer_returns(what, exit_time, 0);
  endtask

  // The dropout bit is cleared while the core still waits for the stream reader, so the dropout
  // never takes effect. The codewords complete at the request still stream, the writer starts
  // again at the next position 0, and a codeword completed after the clear reaches the port.
  task automatic cancelled_case(int index, real period);
    string what;
    real   matched_at;
    real   clear_time;
    int    complete;
    int    starts_before;
    logic [31:0] status;

    what = $sformatf("case %0d, dropout cleared before it took effect, one beat every %0.1f ns", index, period);
    beat_ns = period;
    starts_before = ring_starts;
    in_dropout = 1;
    write_reg(REG_CONTROL, 32'h1);
    wait (request_seen);
    complete = complete_edge.size();
    #(ENTRY_MARGIN_NS);
    read_reg(REG_STATUS, status);
    if (status[0]) fail($sformatf("%s: STATUS bit 0 high before the clear, the case needs a stream still running", what));
    if (dut.u_branch_control.state !== 3'd5)
      fail($sformatf("%s: the core is not waiting for the stream reader at the clear", what));
    clear_time = $realtime;
    write_reg(REG_CONTROL, 32'h0);
    in_dropout = 0;
    if (ring_starts != starts_before)
      fail($sformatf("%s: the writer started %0d codewords before the clear", what, ring_starts - starts_before));
    note($sformatf("%s: cleared with %0d codewords complete at the request", what, complete));
    writer_returns(what, clear_time, complete);
  endtask

  // After the clear the writer starts at the next position 0, so the first new codeword is
  // complete within two codewords and streamed after those still waiting.
  task automatic writer_returns(string what, real from, int waiting);
    real limit;
    int  found;
    limit = from + real'(waiting + 1) * real'(CODEWORD_BEATS) * beat_ns + 2.0 * codeword_ns + ENTRY_MARGIN_NS;
    found = -1;
    while (found < 0 && $realtime < limit) begin
      #(200.0);
      for (int k = 0; k < codewords_received && found < 0; k++)
        if (received_edge[k] > from) found = k;
    end
    if (found < 0) fail($sformatf("%s: no codeword completed after the clear reached the port within %0.0f ns", what,
                                  limit - from));
    else begin
      note($sformatf("%s: codeword %0d, completed %0.0f ns after the clear, taken with %0d symbols with a code", what,
                     found + 1, received_edge[found] - from, received_symbols[found]));
      if (received_symbols[found] < PHOTON_SYMBOLS)
        fail($sformatf("%s: the first codeword after the clear has %0d symbols with a code", what, received_symbols[found]));
    end
  endtask

  // RUN
  // One beat every 19.9 ns is just above the decoder's lowest rate and 20.0 ns is that rate, in
  // high-rate mode. A decoder at either rate that once fell a codeword behind stays about that far
  // behind, so a codeword completes before the one in the stream has left the ring. The first two
  // cases request the dropout two codewords after such a stall, the next two at the end of a
  // stall of 40 or 75 us, which leaves two or three codewords complete.
  real scale;

  initial begin
    #(0.01);
    scale = low_rate ? 4.0 : 1.0;
    time_limit = scale * 2.5e6;
    note($sformatf("%0s rate, clk_hi %0.3f ns, symbol %0.0f ns, seed %0d", low_rate ? "low" : "high", clk_hi_period,
                   symbol_ns, seed));
    bring_up();
    wait_codewords(1, 3.0 * codeword_ns, "bring-up");
    for (int index = 1; index <= last_case && (errors == 0 || keep_going); index++) begin
      case (index)
        1: dropout_case(index, scale * 19.9, 2.0 * codeword_ns, 2.0 * codeword_ns);
        2: dropout_case(index, scale * 20.0, 2.0 * codeword_ns, 2.0 * codeword_ns);
        3: dropout_case(index, scale * 19.9, scale * 40000.0, 0.0);
        4: dropout_case(index, scale * 20.0, scale * 75000.0, 0.0);
        default: cancelled_case(index, scale * 19.9);
      endcase
    end
    note($sformatf("%0d codewords taken, %0d completed in the ring, %0d left it", codewords_received, ring_completions,
                   ring_departures));
    finish_bench();
  end

endmodule
