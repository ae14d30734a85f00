module access_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] REG_ACQ_DWELL = 16'h010C;
  localparam logic [31:0] DWELL = 32'd2000;
  localparam logic [31:0] OTHER_DWELL = 32'd3000;
  localparam int AHB_BOUND = 70;

  // SETTINGS
  real clk_hi_period = 9.009;
  real clk_lo_period = 25.0;
  real tdc_period = 10.0;
  real hclk_period = 20.0;
  real scan_period = 40.0;
  int  seed = 1;
  real step_ns = 1.0;
  real time_limit = 2000000.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_hi_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("step_ns=%f", step_ns));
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
      run_clock(clk_hi, clk_hi_period, 0.3 + (seed % 7) * 0.61);
      run_clock(clk_lo, clk_lo_period, 1.1 + (seed % 5) * 2.3);
      run_clock(tdc_clk, tdc_period, 0.7 + (seed % 3) * 1.41);
      run_clock(hclk, hclk_period, 2.9 + (seed % 11) * 1.37);
      run_clock(scan_clk, scan_period, 3.3);
    join_none
  end

  // DESIGN
  logic core_rst_n = 0;
  logic tdc_rst_n = 0;
  logic dec_rst_n = 0;
  logic hresetn = 0;

  logic         hsel = 0;
  logic [15:0]  haddr = 0;
  logic [1:0]   htrans = 0;
  logic         hwrite = 0;
  logic [31:0]  hwdata = 0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  wire  [3:0]   tdc_ready;
  wire          dec_symbol_valid;
  wire  [63:0]  dec_symbol_data;
  wire          dec_symbol_last;
  wire  [3:0]   dec_symbol_tag;
  wire          dec_extrinsic_ready;
  wire  [15:0]  scan_out;

  assign hready = (hreadyout !== 1'b0);

  slot_sync dut (
    .clk_hi(clk_hi), .clk_lo(clk_lo), .tdc_clk(tdc_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .tdc_rst_n(tdc_rst_n), .dec_rst_n(dec_rst_n), .hresetn(hresetn),
    .tdc_valid(4'h0), .tdc_ready(tdc_ready), .tdc_data(128'h0),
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
    if (errors <= 400) $display("%0.1f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    #(1.0);
    if (errors == 0) begin
      $display("ACCESS RESET PASS");
      $display("BENCH PASS");
    end
    else begin
      $display("%0d errors", errors);
      $error("ACCESS RESET FAIL");
    end
    $finish;
  endtask

  initial begin
    #(1.0);
    while ($realtime < time_limit) #(1000.0);
    fail($sformatf("watchdog: still running at %0.0f ns", $realtime));
    finish_bench();
  end

  // ANSWER PROBE
  // The time of the core's last answer, read inside the design to place the reset and to judge
  // whether the core had answered before it.
  realtime answer_time = 0.0;

  always @(dut.acknowledge_toggle) answer_time = $realtime;

  // AHB-LITE MASTER
  // address_taken marks the edge that ends the address phase, so that a reset can be placed
  // from it.
  event    address_taken;
  realtime address_time = 0.0;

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
    address_time = $realtime;
    -> address_taken;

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

  task automatic write_reg(logic [15:0] address, logic [31:0] data, string what);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error);
    if (error) fail($sformatf("%s: write of 0x%04h ended in ERROR", what, address));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(0, address, 0, data, error);
    if (error) fail($sformatf("%s: read of 0x%04h ended in ERROR", what, address));
    else if (data !== expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, data, expected));
  endtask

  // CORE RESET
  task automatic core_reset_pulse(real hold);
    core_rst_n = 0;
    #(hold);
    core_rst_n = 1;
  endtask

  // Every trial starts with ACQ_DWELL at 2000 and the request toggle at the given value, so that
  // the access under test flips it the other way.
  task automatic prepare(bit toggle_before, string what);
    write_reg(REG_ACQ_DWELL, DWELL, what);
    expect_reg(REG_ACQ_DWELL, DWELL, what);
    if (dut.request_toggle !== toggle_before) expect_reg(REG_ACQ_DWELL, DWELL, what);
    if (dut.request_toggle !== toggle_before) fail($sformatf("%s: request toggle %b", what, dut.request_toggle));
  endtask

  task automatic recover(string what);
    wait (core_rst_n === 1'b1);
    #(800.0);
    expect_reg(REG_ACQ_DWELL, 32'd4096, {what, ", ACQ_DWELL after the reset"});
  endtask

  // TALLY
  int okay_count[2];
  int error_count[2];
  int trials[2];

  // The outcome of an access against the core's answer before the reset
  task automatic judge(int case_index, bit write, bit answered, bit error, logic [31:0] data, string what);
    trials[case_index]++;
    if (error) error_count[case_index]++;
    else okay_count[case_index]++;
    if (!error && !answered) begin
      if (write) fail($sformatf("%s: write ended OKAY, the core had not answered before core_rst_n", what));
      else fail($sformatf("%s: read ended OKAY with 0x%08h, the core had not answered before core_rst_n", what, data));
    end else if (!error && !write && data !== DWELL) begin
      fail($sformatf("%s: read ended OKAY with 0x%08h, the core had answered 0x%08h", what, data, DWELL));
    end
  endtask

  // CASE 1
  // core_rst_n comes at an offset from the hclk edge after the address phase, before the core
  // has taken the request.
  task automatic reset_before_answer(bit write, bit toggle_before, real offset, real hold);
    logic [31:0] data;
    bit error;
    bit answered;
    realtime reset_time;
    string what;
    what = $sformatf("before the answer, %s, toggle %b to %b, reset %0.2f ns after the edge, held %0.0f ns",
                     write ? "write" : "read", toggle_before, ~toggle_before, offset, hold);
    prepare(toggle_before, what);
    fork
      ahb_transfer(write, REG_ACQ_DWELL, OTHER_DWELL, data, error);
      begin
        @(address_taken);
        @(posedge hclk);
        #(offset);
        reset_time = $realtime;
        core_reset_pulse(hold);
      end
    join
    answered = answer_time > address_time && answer_time < reset_time;
    if (answered) fail($sformatf("%s: the core answered before the reset, so the case does not hold", what));
    judge(0, write, answered, error, data, what);
    recover(what);
  endtask

  // CASE 2
  // core_rst_n comes at an offset from the core's answer, while the answer crosses to hclk.
  task automatic reset_after_answer(bit toggle_before, real offset, real hold);
    logic [31:0] data;
    bit error;
    bit in_window;
    string what;
    what = $sformatf("after the answer, read, toggle %b to %b, reset %0.2f ns after the answer, held %0.0f ns",
                     toggle_before, ~toggle_before, offset, hold);
    prepare(toggle_before, what);
    in_window = 0;
    fork
      ahb_transfer(0, REG_ACQ_DWELL, 0, data, error);
      begin
        @(address_taken);
        @(dut.acknowledge_toggle);
        #(offset);
        in_window = hreadyout !== 1'b1;
        core_reset_pulse(hold);
      end
    join
    if (in_window) judge(1, 0, 1, error, data, what);
    else if (error || data !== DWELL) fail($sformatf("%s: read ended before the reset with %s, 0x%08h", what,
                                                     error ? "ERROR" : "OKAY", data));
    recover(what);
  endtask

  // SEQUENCE
  initial begin
    int index;
    #(137.0 + (seed % 13) * 3.1);
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    #(1000.0);
    prepare(1'b0, "bring-up");

    index = 0;
    for (real offset = 0.0; offset < hclk_period; offset += step_ns) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int write = 0; write < 2; write++) begin
          reset_before_answer(write, polarity, offset, 100.0 + real'((index * 37) % 101));
          index++;
        end
      end
    end

    for (real offset = 0.0; offset < 2.0 * hclk_period + 4.0; offset += step_ns) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        reset_after_answer(polarity, offset, 100.0 + real'((index * 37) % 101));
        index++;
      end
    end

    note($sformatf("before the answer: %0d accesses, %0d ERROR, %0d OKAY", trials[0], error_count[0], okay_count[0]));
    note($sformatf("after the answer: %0d reads met by the reset before they ended, %0d ERROR, %0d OKAY", trials[1],
                   error_count[1], okay_count[1]));
    if (trials[0] == 0 || trials[1] == 0) fail("a case had no trial");
    finish_bench();
  end

endmodule
