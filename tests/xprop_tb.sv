module xprop_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int HYPOTHESES = 5;

  // CLOCKS
  logic clk_hi = 0;
  logic clk_lo = 0;
  logic tdc_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;

  initial begin
    #1.37;
    forever #4.5045 clk_hi = ~clk_hi;
  end

  initial begin
    #6.10;
    forever #12.5 clk_lo = ~clk_lo;
  end

  initial begin
    #2.71;
    forever #5.0 tdc_clk = ~tdc_clk;
  end

  initial begin
    #8.93;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #3.30;
    forever #20.0 scan_clk = ~scan_clk;
  end

  // PORTS
  logic core_rst_n = 0;
  logic tdc_rst_n = 0;
  logic dec_rst_n = 0;
  logic hresetn = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [3:0]   tdc_valid = '0;
  wire  [3:0]   tdc_ready;
  logic [127:0] tdc_data = '0;

  wire          dec_symbol_valid;
  logic         dec_symbol_ready = 1;
  wire  [63:0]  dec_symbol_data;
  wire          dec_symbol_last;
  wire  [3:0]   dec_symbol_tag;
  logic         dec_extrinsic_valid = 0;
  wire          dec_extrinsic_ready;
  logic [31:0]  dec_extrinsic_data = '0;
  logic         dec_extrinsic_last = 0;
  logic [3:0]   dec_extrinsic_tag = '0;

  logic         hsel = 0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

`ifdef NETLIST
  slot_sync dut (
`else
  slot_sync #(.HYPOTHESES(HYPOTHESES)) dut (
`endif
    .tdc_valid(tdc_valid), .tdc_ready(tdc_ready), .tdc_data(tdc_data),
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(dec_symbol_ready),
    .dec_symbol_data(dec_symbol_data), .dec_symbol_last(dec_symbol_last), .dec_symbol_tag(dec_symbol_tag),
    .dec_extrinsic_valid(dec_extrinsic_valid), .dec_extrinsic_ready(dec_extrinsic_ready),
    .dec_extrinsic_data(dec_extrinsic_data), .dec_extrinsic_last(dec_extrinsic_last),
    .dec_extrinsic_tag(dec_extrinsic_tag),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hburst(3'd0), .hprot(4'b0011), .hmastlock(1'b0),
    .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hreadyout),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .clk_hi(clk_hi), .clk_lo(clk_lo), .tdc_clk(tdc_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(core_rst_n), .tdc_rst_n(tdc_rst_n), .dec_rst_n(dec_rst_n), .hresetn(hresetn),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // CONTROL OUTPUTS
  wire [24:0] control = {tdc_ready, dec_symbol_valid, dec_symbol_last, dec_extrinsic_ready, hreadyout, hresp,
                         scan_out};

  function automatic string unknown_names(logic [24:0] value);
    string labels[25];
    string names;
    for (int i = 0; i < 16; i++) labels[i] = $sformatf("scan_out[%0d]", i);
    labels[16] = "hresp";
    labels[17] = "hreadyout";
    labels[18] = "dec_extrinsic_ready";
    labels[19] = "dec_symbol_last";
    labels[20] = "dec_symbol_valid";
    for (int i = 0; i < 4; i++) labels[21 + i] = $sformatf("tdc_ready[%0d]", i);
    names = "";
    for (int i = 24; i >= 0; i--) begin
      if ($isunknown(value[i])) names = {names, " ", labels[i], "=", $sformatf("%b", value[i])};
    end
    return names;
  endfunction

  bit checking = 0;
  int faults = 0;

  task automatic report_unknown(string when);
    faults++;
    if (faults <= 20) $display("%0.3f ns: unknown control output after %s:%s", $realtime, when, unknown_names(control));
  endtask

  always @(control) begin
    if (checking && $isunknown(control)) report_unknown("a change");
  end

  always @(posedge hclk or posedge clk_hi or posedge tdc_clk or posedge scan_clk) begin
    if (checking && $isunknown(control)) report_unknown("a clock edge");
  end

  // RESETS
  // Every reset is held for the specification's minimum of 100 ns.
  task automatic pulse_reset(int which);
    case (which)
      0: core_rst_n = 0;
      1: tdc_rst_n = 0;
      2: dec_rst_n = 0;
      3: hresetn = 0;
    endcase
    #100;
    case (which)
      0: core_rst_n = 1;
      1: tdc_rst_n = 1;
      2: dec_rst_n = 1;
      3: hresetn = 1;
    endcase
  endtask

  // REGISTER PORT
  task automatic access(bit write, logic [15:0] address, logic [31:0] data);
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
    $display("%0.3f ns: %s 0x%04h, hresp %b, hrdata 0x%08h", $realtime, write ? "write" : "read", address, hresp,
             hrdata);
  endtask

  // EVENTS
  // Each lane offers its events in turn and moves on only once the current one has been taken.
  function automatic logic [31:0] event_word(int lane, int index);
    return {4'(lane + index), 18'd40 + 18'(index * 3), 10'(index * 97 + lane * 211)};
  endfunction

  task automatic offer_events(int count);
    int sent[4];
    for (int lane = 0; lane < 4; lane++) begin
      sent[lane] = 0;
      tdc_data[32 * lane +: 32] = event_word(lane, 0);
    end
    @(posedge tdc_clk);
    #0.5;
    tdc_valid = 4'hF;
    for (int cycle = 0; cycle < 50 * count && tdc_valid != 4'h0; cycle++) begin
      @(posedge tdc_clk);
      #0.5;
      for (int lane = 0; lane < 4; lane++) begin
        if (tdc_valid[lane] && tdc_ready[lane] === 1'b1) begin
          sent[lane]++;
          if (sent[lane] == count) tdc_valid[lane] = 1'b0;
          else tdc_data[32 * lane +: 32] = event_word(lane, sent[lane]);
        end
      end
    end
    tdc_valid = 4'h0;
  endtask

  // SEQUENCE
  initial begin
    #150;
    core_rst_n = 1;
    #7.3;
    tdc_rst_n = 1;
    #11.9;
    dec_rst_n = 1;
    #5.2;
    hresetn = 1;
    checking = 1;
    $display("%0.3f ns: every reset released, checking the control outputs", $realtime);

    #500;
    access(0, 16'h0000, 0);
    access(0, 16'h0008, 0);
    access(0, 16'h0104, 0);
    access(1, 16'h0144, 32'd16);
    access(0, 16'h0302, 0);
    offer_events(24);
    #1000;

    // each reset alone, then an access and traffic after it
    for (int which = 0; which < 4; which++) begin
      pulse_reset(which);
      #400;
      access(0, 16'h0104, 0);
      offer_events(8);
      #300;
    end

    #500;
    if (faults == 0) begin
      $display("XPROP PASS: no control output unknown from %s", "the first release to the end");
    end else begin
      $error("XPROP FAIL: %0d unknown control outputs seen", faults);
    end
    $finish;
  end

endmodule
