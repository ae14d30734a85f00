module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  slot_sync_tb bench ();

  localparam logic [15:0] REG_CONTROL = 16'h0100;
  localparam logic [15:0] REG_STATUS = 16'h0104;
  localparam real QUIET_LEAD_NS = 200.0;

  string window;
  string dump_file;
  real   from_ns;
  real   to_ns;
  real   window_from_ns;
  real   window_to_ns;
  real   dropout_ns;
  bit    in_window = 0;
  int    errors = 0;

  // WINDOW COUNTS
  longint tdc_cycles = 0;
  longint events = 0;
  longint beats = 0;
  longint words = 0;
  longint gate_accesses = 0;
  bit     dropout_seen = 0;                 // the last STATUS read showed the gates closed

  always @(posedge bench.tdc_clk)
    if (in_window) begin
      tdc_cycles++;
      events += $countones(bench.tdc_valid & bench.tdc_ready);
    end

  always @(posedge bench.clk_hi)
    if (in_window) begin
      if (bench.dec_symbol_valid === 1'b1 && bench.dec_symbol_ready === 1'b1) beats++;
      if (bench.dec_extrinsic_valid === 1'b1 && bench.dec_extrinsic_ready === 1'b1) words++;
    end

  // REGISTER PORT
  // Every core register access opens the registers gate, and those of the histograms, LATE_COUNT,
  // RING_LATE, RING_OVERRUN, ACQ_START, ACQ_RESULT and SLOT_COUNT a unit's gate as well. Only the
  // hclk registers below 0x0100 leave every gate shut.
  function automatic bit opens_gate(logic [15:0] address);
    return address >= 16'h0100;
  endfunction

  logic [15:0] data_address;
  logic        data_write;
  bit          data_phase = 0;

  always @(posedge bench.hclk) begin
    if (data_phase && bench.hreadyout === 1'b1) begin
      if (!data_write && data_address == REG_STATUS) dropout_seen = bench.hrdata[0];
      if (data_write && data_address == REG_CONTROL) dropout_seen = 0;
      data_phase = 0;
    end
    if (bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hready === 1'b1) begin
      data_address = bench.haddr;
      data_write = bench.hwrite;
      data_phase = 1;
      if (in_window && opens_gate(bench.haddr)) gate_accesses++;
    end
  end

  // An access whose data phase runs into the window opens its gates inside it.
  always @(posedge in_window)
    if (data_phase && opens_gate(data_address)) gate_accesses++;

  task automatic fail(string message);
    errors++;
    $display("POWER WINDOW ERROR %s", message);
  endtask

  // WINDOW
  initial begin
    if (!$value$plusargs("power_window=%s", window) || !$value$plusargs("power_dump=%s", dump_file)
        || !$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns))
      $fatal(1, "power_tb needs +power_window, +power_dump, +power_from_ns and +power_to_ns");
    if (window != "workload" && window != "idle") $fatal(1, "no power window named %s", window);
    if (to_ns <= from_ns) $fatal(1, "power window ends before it starts");

    // A dropout means the link is lost, so the idle window has no photons and no extrinsic return.
    // The testbench keeps offering both through its dropout run, so they are held off from 200 ns
    // ahead of the window, once the dropout is in effect. The idle window is timed from the STATUS
    // read that first shows the dropout in effect, since the time the dropout takes to enter moves
    // with the bring-up and with the codewords that it has to stream first.
    if (window == "idle") begin
      if (from_ns < QUIET_LEAD_NS) $fatal(1, "the idle window starts less than %0.0f ns into the dropout", QUIET_LEAD_NS);
      wait (dropout_seen);
      dropout_ns = $realtime;
      window_from_ns = dropout_ns + from_ns;
      window_to_ns = dropout_ns + to_ns;
      $display("POWER WINDOW %s: the dropout in effect at %0.1f ns", window, dropout_ns);
      #(from_ns - QUIET_LEAD_NS);
      if (!dropout_seen) fail("the dropout was not in effect when the link went quiet");
      force bench.tdc_valid = '0;
      force bench.dec_extrinsic_valid = 1'b0;
      #(QUIET_LEAD_NS);
    end else begin
      window_from_ns = from_ns;
      window_to_ns = to_ns;
      #(from_ns);
    end
    if (window == "idle" && !dropout_seen) fail("the dropout was not in effect at the window's start");
    if (window == "workload" && dropout_seen) fail("a dropout was in effect at the window's start");
    in_window = 1;
    $dumpfile(dump_file);
    $dumpvars(1, bench.dut);

    #(to_ns - from_ns);
    in_window = 0;
    $dumpflush;
    $display("POWER WINDOW %s from %0.1f ns to %0.1f ns: %0d events in %0d tdc_clk cycles, %0d symbol beats, %0d extrinsic words, %0d accesses to gated branches",
             window, window_from_ns, window_to_ns, events, tdc_cycles, beats, words, gate_accesses);

    // Full load takes an event on every lane in every tdc_clk cycle while the stream and the extrinsics
    // both run. Idle keeps every gate shut for the whole window.
    if (window == "workload") begin
      if (events != 4 * tdc_cycles) fail("the lanes were not taking an event in every cycle");
      if (beats == 0) fail("no symbol beat in the window");
      if (words == 0) fail("no extrinsic word in the window");
    end else begin
      if (!dropout_seen) fail("the dropout ended inside the window");
      if (gate_accesses != 0) fail("a register access opened a gated branch inside the window");
      if (beats != 0) fail("symbol beats inside the window");
      if (events != 0) fail("events inside the window");
      if (words != 0) fail("extrinsic words inside the window");
    end
    if (errors != 0) $fatal(1, "POWER WINDOW FAIL");
    $display("POWER WINDOW PASS");
    $finish;
  end

endmodule
