module clock_switch_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int HYPOTHESES = 5;
  parameter int ROUNDS = 10;

  localparam real HI_HIGH = 4.504;
  localparam real HI_LOW = 4.505;
  localparam real LO_HALF = 12.5;
  localparam real TOLERANCE = 0.05;
  localparam real SHORTEST_PULSE = (HI_HIGH < HI_LOW ? HI_HIGH : HI_LOW) - TOLERANCE;
  localparam real STOP_MIN = 26.0;
  localparam real STOP_MAX = 92.0;

  // PROBES
  // The netlist keeps the kit cells that the RTL instantiates, so its probes are their output pins.
`ifdef NETLIST
  `define SWITCH_OUTPUT dut.\u_clock_switch.u_output_or.u_cell .X
  `define TEST_MUX_OUTPUT dut.\u_core_test_mux.u_cell .X
`else
  `define SWITCH_OUTPUT dut.u_clock_switch.clk_out
  `define TEST_MUX_OUTPUT dut.u_core_test_mux.clk_out
`endif

  // CLOCKS
  int seed = 1;
  real hi_phase;
  real lo_phase;
  real hclk_phase;

  logic clk_hi = 0;
  logic clk_lo = 0;
  logic tdc_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hi_phase = $urandom_range(9009) / 1000.0;
    lo_phase = $urandom_range(25000) / 1000.0;
    hclk_phase = $urandom_range(20000) / 1000.0;
    $display("seed %0d, phases of clk_hi %0.3f ns, clk_lo %0.3f ns, hclk %0.3f ns", seed, hi_phase, lo_phase,
             hclk_phase);
    fork
      begin
        #(hi_phase);
        forever begin
          clk_hi = 1;
          #(HI_HIGH);
          clk_hi = 0;
          #(HI_LOW);
        end
      end
      begin
        #(lo_phase);
        forever begin
          clk_lo = 1;
          #(LO_HALF);
          clk_lo = 0;
          #(LO_HALF);
        end
      end
      forever #5.0 tdc_clk = ~tdc_clk;
      begin
        #(hclk_phase);
        forever #10.0 hclk = ~hclk;
      end
      forever #20.0 scan_clk = ~scan_clk;
    join_none
  end

  // PORTS
  logic core_rst_n = 0;
  logic tdc_rst_n = 0;
  logic dec_rst_n = 0;
  logic hresetn = 0;

  logic         hsel = 0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 0;
  logic [31:0]  hwdata = '0;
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

`ifdef NETLIST
  slot_sync dut (
`else
  slot_sync #(.HYPOTHESES(HYPOTHESES)) dut (
`endif
    .tdc_valid(4'd0), .tdc_ready(tdc_ready), .tdc_data(128'd0),
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(1'b1),
    .dec_symbol_data(dec_symbol_data), .dec_symbol_last(dec_symbol_last), .dec_symbol_tag(dec_symbol_tag),
    .dec_extrinsic_valid(1'b0), .dec_extrinsic_ready(dec_extrinsic_ready),
    .dec_extrinsic_data(32'd0), .dec_extrinsic_last(1'b0), .dec_extrinsic_tag(4'd0),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hburst(3'd0), .hprot(4'b0011), .hmastlock(1'b0),
    .hwrite(hwrite), .hsize(3'd2), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .clk_hi(clk_hi), .clk_lo(clk_lo), .tdc_clk(tdc_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .tdc_rst_n(tdc_rst_n), .dec_rst_n(dec_rst_n), .hresetn(hresetn),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out(scan_out));

  wire switch_output = `SWITCH_OUTPUT;
  wire test_mux_output = `TEST_MUX_OUTPUT;

  // PULSE MEASUREMENT
  int  errors = 0;
  bit  watching = 0;
  real shortest_high[2] = '{1.0e9, 1.0e9};
  real shortest_low[2] = '{1.0e9, 1.0e9};
  real last_rise[2] = '{-1.0, -1.0};
  real last_fall[2] = '{-1.0, -1.0};
  string probe_name[2] = '{"clock switch output", "core test mux output"};

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void measure(int probe, logic level);
    real now;
    real width;
    now = $realtime;
    if (!watching) return;
    if ($isunknown(level)) begin
      fail($sformatf("%s is %b", probe_name[probe], level));
      return;
    end
    if (level) begin
      if (last_fall[probe] >= 0.0) begin
        width = now - last_fall[probe];
        if (width < shortest_low[probe]) shortest_low[probe] = width;
        if (width < SHORTEST_PULSE) fail($sformatf("low pulse of %0.3f ns at the %s", width, probe_name[probe]));
      end
      last_rise[probe] = now;
    end else begin
      if (last_rise[probe] >= 0.0) begin
        width = now - last_rise[probe];
        if (width < shortest_high[probe]) shortest_high[probe] = width;
        if (width < SHORTEST_PULSE) fail($sformatf("high pulse of %0.3f ns at the %s", width, probe_name[probe]));
      end
      last_fall[probe] = now;
    end
  endfunction

  always @(switch_output) measure(0, switch_output);
  always @(test_mux_output) measure(1, test_mux_output);

  // STOP MEASUREMENT
  // The stop runs from the last rising edge of the old clock at the switch output to the first rising
  // edge of the new one. A rising edge belongs to the source clock that rose at the same instant.
  real clk_hi_rise = -1.0;
  real clk_lo_rise = -1.0;
  real output_rise = -1.0;
  bit  switching = 0;
  bit  new_is_low = 0;
  real stop_length;
  bit  stop_seen = 0;
  real stop_range[2][2] = '{'{1.0e9, 0.0}, '{1.0e9, 0.0}};

  always @(posedge clk_hi) clk_hi_rise = $realtime;
  always @(posedge clk_lo) clk_lo_rise = $realtime;

  always @(posedge switch_output) begin
    #0;
    if (switching && !stop_seen && (new_is_low ? clk_lo_rise : clk_hi_rise) == $realtime && output_rise >= 0.0) begin
      stop_length = $realtime - output_rise;
      stop_seen = 1;
    end
    output_rise = $realtime;
  end

  // REGISTER PORT
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    int cycles;
    @(posedge hclk);
    #0.5;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    @(posedge hclk);
    #0.5;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    cycles = 0;
    do begin
      @(posedge hclk);
      cycles++;
    end while (hreadyout !== 1'b1 && cycles < 100);
    read_data = hrdata;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("access to 0x%04h ended with hreadyout %b, hresp %b", address, hreadyout, hresp));
    end
  endtask

  // The write lands after a random wait, so that the select reaches the chains at a new phase of both
  // clocks every time.
  task automatic switch_to(bit low);
    logic [31:0] status;
    real started;
    #($urandom_range(100000) / 1000.0);
    new_is_low = low;
    stop_seen = 0;
    switching = 1;
    started = $realtime;
    access(1, 16'h0004, {31'd0, low}, status);
    do begin
      access(0, 16'h0008, 0, status);
    end while ((status[4] || status[3:2] != (low ? 2'b10 : 2'b01)) && $realtime - started < 3000.0);
    switching = 0;
    if (status[4] || status[3:2] != (low ? 2'b10 : 2'b01)) begin
      fail($sformatf("switch to clk_%s not finished after 3 us, CLOCK_STATUS 0x%08h", low ? "lo" : "hi", status));
    end else if (!stop_seen) begin
      fail($sformatf("no rising edge of clk_%s seen at the switch output", low ? "lo" : "hi"));
    end else begin
      $display("%0.3f ns: switched to clk_%s, stopped %0.3f ns", $realtime, low ? "lo" : "hi", stop_length);
      if (stop_length < stop_range[low][0]) stop_range[low][0] = stop_length;
      if (stop_length > stop_range[low][1]) stop_range[low][1] = stop_length;
      if (stop_length < STOP_MIN - TOLERANCE || stop_length > STOP_MAX + TOLERANCE) begin
        fail($sformatf("core clock stopped %0.3f ns, outside %0.0f to %0.0f ns", stop_length, STOP_MIN, STOP_MAX));
      end
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] status;
    #120;
    core_rst_n = 1;
    tdc_rst_n = 1;
    dec_rst_n = 1;
    hresetn = 1;
    #200;
    watching = 1;

    access(0, 16'h0008, 0, status);
    if (status[3:0] != 4'b0111) fail($sformatf("CLOCK_STATUS 0x%08h after reset", status));

    for (int round = 0; round < ROUNDS; round++) begin
      switch_to(1);
      switch_to(0);
    end
    #200;

    for (int probe = 0; probe < 2; probe++) begin
      $display("%s: shortest high %0.3f ns, shortest low %0.3f ns", probe_name[probe], shortest_high[probe],
               shortest_low[probe]);
    end
    $display("stop high to low %0.3f to %0.3f ns, low to high %0.3f to %0.3f ns", stop_range[1][0],
             stop_range[1][1], stop_range[0][0], stop_range[0][1]);
    if (errors == 0) begin
      $display("CLOCK SWITCH PASS: %0d switches, no pulse under %0.3f ns", 2 * ROUNDS, SHORTEST_PULSE);
    end else begin
      $error("CLOCK SWITCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
