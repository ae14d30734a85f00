module scan_out_tb;
  timeunit 1ns;
  timeprecision 1ps;

  slot_sync_tb bench ();

  localparam int CHAINS = 16;
  localparam int LANES = 4;

  // PROBES
  // Each scan output is the AND of scan_mode and the tail of its chain, which the layout connects to
  // the gate's B pin. The tail is read at that pin, where the gate sees it.
  wire [CHAINS-1:0] chain_tail = {
    bench.dut.\u_scan_output.g_chain[15].u_cell .B,
    bench.dut.\u_scan_output.g_chain[14].u_cell .B,
    bench.dut.\u_scan_output.g_chain[13].u_cell .B,
    bench.dut.\u_scan_output.g_chain[12].u_cell .B,
    bench.dut.\u_scan_output.g_chain[11].u_cell .B,
    bench.dut.\u_scan_output.g_chain[10].u_cell .B,
    bench.dut.\u_scan_output.g_chain[9].u_cell .B,
    bench.dut.\u_scan_output.g_chain[8].u_cell .B,
    bench.dut.\u_scan_output.g_chain[7].u_cell .B,
    bench.dut.\u_scan_output.g_chain[6].u_cell .B,
    bench.dut.\u_scan_output.g_chain[5].u_cell .B,
    bench.dut.\u_scan_output.g_chain[4].u_cell .B,
    bench.dut.\u_scan_output.g_chain[3].u_cell .B,
    bench.dut.\u_scan_output.g_chain[2].u_cell .B,
    bench.dut.\u_scan_output.g_chain[1].u_cell .B,
    bench.dut.\u_scan_output.g_chain[0].u_cell .B
  };

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("%0.3f ns SCAN OUT ERROR %s", $realtime, message);
  endfunction

  // SCAN CONTROLS AND OUTPUTS
  // Every scan output is checked at each of its changes and at each change of a chain tail, from 1 ns
  // on, so that the netlist's start from X has settled.
  bit watching = 0;
  longint high_seen[CHAINS];
  longint unknown_seen[CHAINS];
  longint tail_high[CHAINS];
  real    first_high[CHAINS];

  initial
    for (int i = 0; i < CHAINS; i++) begin
      high_seen[i] = 0;
      unknown_seen[i] = 0;
      tail_high[i] = 0;
      first_high[i] = -1.0;
    end

  function automatic void check_outputs();
    if (!watching) return;
    if (bench.scan_mode !== 1'b0 || bench.scan_en !== 1'b0)
      fail($sformatf("scan_mode %b and scan_en %b in a functional run", bench.scan_mode, bench.scan_en));
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_tail[i] === 1'b1 && bench.scan_mode === 1'b0) tail_high[i]++;
      if (bench.scan_out[i] === 1'b1) begin
        if (high_seen[i] == 0) begin
          first_high[i] = $realtime;
          fail($sformatf("scan_out[%0d] is 1 with scan_mode low, chain tail %b", i, chain_tail[i]));
        end
        high_seen[i]++;
      end else if (bench.scan_out[i] !== 1'b0) begin
        if (unknown_seen[i] == 0)
          fail($sformatf("scan_out[%0d] is %b with scan_mode low, chain tail %b", i, bench.scan_out[i], chain_tail[i]));
        unknown_seen[i]++;
      end
    end
  endfunction

  initial begin
    #1.0;
    watching = 1;
    check_outputs();
  end

  always @(bench.scan_out or bench.scan_mode or bench.scan_en or chain_tail) check_outputs();

  // FORCED CHAIN TAILS
  // Most chain tails rest at 0 through the workload, which would leave their gates' scan_mode pins
  // unchecked. The last flop of each chain is therefore forced to 1 in turn at its Q pin, while the
  // bench still holds every reset before its bring-up. The included routines name the last flops of the
  // chains traced in the netlist under test.
  //
  // A tail flop without a reset can take the forced 1 through its own hold loop. Each Q is therefore
  // forced back to the value it had before, for longer than two periods of the slowest clock, and let go
  // only then, so the workload starts from the same state as without the forces.
  localparam real FORCE_START_NS = 5.0;
  localparam real FORCE_HIGH_NS = 2.0;
  localparam real FORCE_RESTORE_NS = 50.0;

  logic [CHAINS-1:0] tail_drive;
  bit forcing = 0;

  `include "chain_tails.svh"

  function automatic bit resets_held();
    return bench.core_rst_n === 1'b0 && bench.tdc_rst_n === 1'b0 && bench.dec_rst_n === 1'b0
           && bench.hresetn === 1'b0;
  endfunction

  initial begin
    logic [CHAINS-1:0] resting;
    logic [CHAINS-1:0] unforced;

    #(FORCE_START_NS);
    forcing = 1;
    resting = chain_tail;
    for (int i = 0; i < CHAINS; i++) unforced[i] = tail_state(i);

    for (int i = 0; i < CHAINS; i++) begin
      if (!resets_held()) fail($sformatf("a reset was released before the tail of chain %0d was forced", i));
      tail_drive[i] = 1'b1;
      force_tail(i);
      #(FORCE_HIGH_NS);
      if (chain_tail[i] !== 1'b1)
        fail($sformatf("chain %0d: its last flop forced to 1, the gate's B pin reads %b", i, chain_tail[i]));
      for (int j = 0; j < CHAINS; j++)
        if (j != i && chain_tail[j] !== resting[j])
          fail($sformatf("chain %0d: its tail went from %b to %b while chain %0d was forced", j, resting[j],
                         chain_tail[j], i));
      tail_drive[i] = unforced[i];
    end

    #(FORCE_RESTORE_NS);
    for (int i = 0; i < CHAINS; i++) release_tail(i);
    #0.001;
    for (int i = 0; i < CHAINS; i++)
      if (tail_state(i) !== unforced[i])
        fail($sformatf("chain %0d: its last flop holds %b after the force, %b before", i, tail_state(i), unforced[i]));
    if (!resets_held()) fail("a reset was released before the chain tails were let go");
    forcing = 0;
  end

  // CHAIN TAIL ACTIVITY
  // Toggles are counted in the workload only, outside the forced window.
  longint tail_toggles[CHAINS];
  logic [CHAINS-1:0] tail_last = 'x;

  initial for (int i = 0; i < CHAINS; i++) tail_toggles[i] = 0;

  always @(chain_tail)
    for (int i = 0; i < CHAINS; i++) begin
      if (!forcing && !$isunknown(chain_tail[i]) && !$isunknown(tail_last[i]) && chain_tail[i] != tail_last[i])
        tail_toggles[i]++;
      tail_last[i] = chain_tail[i];
    end

  // TRAFFIC
  longint taken[LANES];

  initial for (int n = 0; n < LANES; n++) taken[n] = 0;

  always @(posedge bench.tdc_clk)
    for (int n = 0; n < LANES; n++)
      if (bench.tdc_valid[n] === 1'b1 && bench.tdc_ready[n] === 1'b1) taken[n]++;

  // RESULT
  // A chain whose tail was never 1 with scan_mode low leaves its gate's scan_mode pin unseen.
  final begin
    int toggling;
    string quiet;

    toggling = 0;
    quiet = "";
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN OUT chain %0d: tail 1 at %0d checks, toggled %0d times in the workload, ends at %b, scan_out high at %0d checks%s, unknown at %0d",
               i, tail_high[i], tail_toggles[i], chain_tail[i], high_seen[i],
               first_high[i] >= 0.0 ? $sformatf(" from %0.3f ns on", first_high[i]) : "", unknown_seen[i]);
      if (tail_toggles[i] > 0) toggling++;
      else quiet = {quiet, quiet == "" ? "" : " ", $sformatf("%0d", i)};
    end
    $display("SCAN OUT traffic: %0d %0d %0d %0d events taken by lane", taken[0], taken[1], taken[2], taken[3]);

    for (int i = 0; i < CHAINS; i++)
      if (tail_high[i] == 0) fail($sformatf("the tail of chain %0d was never 1 with scan_mode low", i));
    for (int n = 0; n < LANES; n++) if (taken[n] == 0) fail($sformatf("lane %0d took no event", n));
    if (bench.errors != 0) fail($sformatf("the bench's own checks found %0d errors", bench.errors));
    if (errors == 0) begin
      $display("SCAN OUT PASS: scan_out low at every check over %0.0f ns, every chain tail seen at 1, %0d of %0d toggling in the workload (quiet: %s)",
               $realtime, toggling, CHAINS, quiet);
    end else begin
      $display("SCAN OUT FAIL: %0d errors", errors);
      $error("SCAN OUT FAIL");
    end
  end

endmodule
