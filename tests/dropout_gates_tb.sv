module dropout_gates_tb;
  timeunit 1ns;
  timeprecision 1ps;

  slot_sync_tb bench ();

  // ROOT GATE OUTPUTS
  localparam int GATES = 9;

  wire [GATES-1:0] gated_clk = {
    bench.dut.u_gate_ingress.gated_clk,
    bench.dut.u_gate_ring.gated_clk,
    bench.dut.u_gate_histogram.gated_clk,
    bench.dut.u_gate_acquisition.gated_clk,
    bench.dut.u_gate_detector.gated_clk,
    bench.dut.u_gate_loop.gated_clk,
    bench.dut.u_gate_registers.gated_clk,
    bench.dut.u_gate_ingress_write.gated_clk,
    bench.dut.u_gate_decoder.gated_clk
  };

  function automatic string gate_name(int gate);
    case (gate)
      8: return "u_gate_ingress";
      7: return "u_gate_ring";
      6: return "u_gate_histogram";
      5: return "u_gate_acquisition";
      4: return "u_gate_detector";
      3: return "u_gate_loop";
      2: return "u_gate_registers";
      1: return "u_gate_ingress_write";
      default: return "u_gate_decoder";
    endcase
  endfunction

  // EDGES IN THE IDLE WINDOWS
  // A gate that never gave an edge outside the windows is taken for a broken probe.
  longint edges[GATES];
  longint quiet_edges[GATES];

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    initial begin
      edges[gate] = 0;
      quiet_edges[gate] = 0;
    end

    always @(posedge gated_clk[gate]) begin
      edges[gate]++;
      if (bench.gates_quiet) begin
        quiet_edges[gate]++;
        if (quiet_edges[gate] <= 3) bench.fail($sformatf("%s: clock edge in idle window %0d of a dropout",
                                                          gate_name(gate), bench.quiet_windows));
      end
    end
  end

  always @(bench.bench_ending) begin
    if (bench.quiet_windows == 0) bench.fail("no idle window of a dropout was checked");
    for (int gate = 0; gate < GATES; gate++) begin
      if (edges[gate] == quiet_edges[gate])
        bench.fail($sformatf("%s: no clock edge outside the idle windows", gate_name(gate)));
      if (quiet_edges[gate] != 0)
        bench.fail($sformatf("%s: %0d clock edges in idle windows", gate_name(gate), quiet_edges[gate]));
    end
    bench.note($sformatf("gate outputs watched over %0d idle windows", bench.quiet_windows));
  end

endmodule
