module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam int MARGIN = 8;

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

  initial forever #5.0 tdc_clk = ~tdc_clk;
  initial forever #10.0 hclk = ~hclk;

  // PORTS
  logic        scan_mode = 1;
  logic        scan_en = 1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire  [3:0]  tdc_ready;
  wire         dec_symbol_valid;
  wire  [63:0] dec_symbol_data;
  wire         dec_symbol_last;
  wire  [3:0]  dec_symbol_tag;
  wire         dec_extrinsic_ready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  // The resets stay released, since scan mode hands each domain its raw reset pin.
  slot_sync dut (
    .tdc_valid(4'd0), .tdc_ready(tdc_ready), .tdc_data(128'd0),
    .dec_symbol_valid(dec_symbol_valid), .dec_symbol_ready(1'b0),
    .dec_symbol_data(dec_symbol_data), .dec_symbol_last(dec_symbol_last), .dec_symbol_tag(dec_symbol_tag),
    .dec_extrinsic_valid(1'b0), .dec_extrinsic_ready(dec_extrinsic_ready),
    .dec_extrinsic_data(32'd0), .dec_extrinsic_last(1'b0), .dec_extrinsic_tag(4'd0),
    .hsel(1'b0), .haddr(16'd0), .htrans(2'd0), .hburst(3'd0), .hprot(4'd0), .hmastlock(1'b0),
    .hwrite(1'b0), .hsize(3'd2), .hwdata(32'd0), .hready(1'b1),
    .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata),
    .clk_hi(clk_hi), .clk_lo(clk_lo), .tdc_clk(tdc_clk), .hclk(hclk), .scan_clk(scan_clk),
    .core_rst_n(1'b1), .tdc_rst_n(1'b1), .dec_rst_n(1'b1), .hresetn(1'b1),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // STIMULUS
  // One stream goes into every chain: all zeros, all ones, a walking one and random bits, each section
  // longer than the longest chain, then zeros to unload the last section. The walking one enters chain i
  // i cycles into its section, so that chains which swap or join show.
  int shortest;
  int longest;
  int section;
  int cycles;
  bit stream[CHAINS][$];
  string section_name[4] = '{"zeros", "ones", "walking one", "random"};

  function automatic void build_stream(int seed);
    void'($urandom(seed));
    shortest = CHAIN_LENGTH[0];
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    section = longest + MARGIN;
    cycles = 5 * section;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        case (cycle / section)
          0: stream[chain].push_back(1'b0);
          1: stream[chain].push_back(1'b1);
          2: stream[chain].push_back(cycle % section == chain);
          3: stream[chain].push_back($urandom_range(1));
          default: stream[chain].push_back(1'b0);
        endcase
      end
    end
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes while scan_clk is low, and scan_out is read at the falling edge after each shift.
  // After shift c the tail of chain i holds the bit that entered at shift c - (length - 1).
  int errors = 0;
  int mismatches[CHAINS];
  int walking_seen[CHAINS];

  task automatic shift_and_compare();
    logic [15:0] observed;
    bit expected;
    int entered;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(posedge scan_clk);
      @(negedge scan_clk);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        entered = cycle - (CHAIN_LENGTH[chain] - 1);
        if (entered < 0) continue;
        expected = stream[chain][entered] ^ CHAIN_INVERTS[chain];
        if (observed[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 4) begin
            $display("chain %0d, shift %0d (%s): scan_out %b, expected %b", chain, cycle,
                     section_name[entered / section > 3 ? 3 : entered / section], observed[chain], expected);
          end
        end
        if (entered / section == 2 && observed[chain] === (1'b1 ^ CHAIN_INVERTS[chain])) begin
          walking_seen[chain]++;
          if (entered % section != chain) begin
            $display("chain %0d: the walking one left after %0d shifts, not %0d", chain,
                     cycle - (2 * section + chain) + 1, CHAIN_LENGTH[chain]);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    build_stream(seed);
    $display("%0d chains of %0d to %0d flops, %0d shifts", CHAINS, shortest, longest, cycles);

    #7;
    fork
      forever #20.0 scan_clk = ~scan_clk;
    join_none
    @(negedge scan_clk);
    shift_and_compare();

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || walking_seen[chain] != 1) begin
        errors++;
        $display("chain %0d FAIL: %0d mismatches, walking one seen %0d times", chain, mismatches[chain],
                 walking_seen[chain]);
      end
    end
    $display("shift: %0d of %0d chains unloaded what was loaded", CHAINS - errors, CHAINS);

    // Ones now fill every chain. scan_en stays high, so that the flops keep shifting ones on their
    // functional clocks, and each scan_out must read low once scan_mode falls.
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = 1'b1;
    repeat (longest + MARGIN) @(posedge scan_clk);
    @(negedge scan_clk);
    scan_mode = 0;
    #30;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_out[chain] !== 1'b0) begin
        errors++;
        $display("chain %0d FAIL: scan_out %b with scan_mode 0, expected low", chain, scan_out[chain]);
      end
    end

    if (errors == 0) $display("SCAN SHIFT PASS: %0d chains, zeros, ones, walking one and random bits", CHAINS);
    else $error("SCAN SHIFT FAIL: %0d faults", errors);
    $finish;
  end

endmodule
