module throughput_core_clock;
  timeunit 1ns;
  timeprecision 1ps;

  throughput_tb bench ();

  // Shortest stop of the 125 MHz grade, half a clk_lo period and one and a half clk_hi periods, and the
  // longest of release 1.0, which no clk_hi period lengthens
  localparam real STOP_SHORTEST = 24.5;
  localparam real STOP_LONGEST = 92.0;
  localparam real STOP_RELEASE_1_0 = 26.0;
  localparam real TOLERANCE = 0.01;

  // PROBE
  // The core clock leaves the test mux inside the design, and no port carries it, so this make-only
  // wrapper reads it there. The RTL runs without delays, so each rising edge is traced to the source
  // clock that rose in the same instant.
  wire core_clock = bench.dut.u_core_test_mux.clk_out;

  real source_rise[2] = '{-1.0, -1.0};
  always @(posedge bench.clk_hi) source_rise[0] = $realtime;
  always @(posedge bench.clk_lo) source_rise[1] = $realtime;

  int  errors = 0;
  int  last_source = -1;
  real last_rise = -1.0;
  real shortest[2] = '{1.0e9, 1.0e9};
  real longest[2] = '{0.0, 0.0};
  int  switches[2] = '{0, 0};
  int  under_release[2] = '{0, 0};
  string source_name[2] = '{"clk_hi", "clk_lo"};

  // A stop runs from the last rising edge of the old clock to the first rising edge of the new one.
  always @(posedge core_clock) begin
    int source;
    #0;
    source = -1;
    if (source_rise[0] == $realtime && source_rise[1] != $realtime) source = 0;
    else if (source_rise[1] == $realtime && source_rise[0] != $realtime) source = 1;
    else if (source_rise[0] == $realtime) source = last_source;
    if (source < 0) begin
      errors++;
      $display("%0.3f ns CORE CLOCK ERROR rising edge without a rising source clock", $realtime);
    end else if (bench.core_rst_n === 1'b1 && last_source >= 0 && source != last_source) begin
      real stop;
      stop = $realtime - last_rise;
      switches[source]++;
      if (stop < shortest[source]) shortest[source] = stop;
      if (stop > longest[source]) longest[source] = stop;
      if (stop < STOP_RELEASE_1_0) under_release[source]++;
      $display("%0.3f ns CORE CLOCK switch to %s, stopped %0.3f ns", $realtime, source_name[source], stop);
      if ((source == 0 && stop < STOP_SHORTEST - TOLERANCE) || stop > STOP_LONGEST + TOLERANCE) begin
        errors++;
        $display("%0.3f ns CORE CLOCK ERROR stop of %0.3f ns outside %0.1f to %0.1f ns", $realtime, stop,
                 STOP_SHORTEST, STOP_LONGEST);
      end
    end
    if (source >= 0) last_source = source;
    last_rise = $realtime;
  end

  // RESULT
  final begin
    for (int s = 0; s < 2; s++)
      $display("CORE CLOCK STOP to %s: %0d switches, shortest %0.3f ns, longest %0.3f ns, %0d under %0.1f ns",
               source_name[s], switches[s], shortest[s], longest[s], under_release[s], STOP_RELEASE_1_0);
    if (switches[0] == 0 || switches[1] == 0) begin
      errors++;
      $display("CORE CLOCK ERROR no switch seen in one direction");
    end
    if (bench.errors != 0) errors++;
    if (errors == 0) $display("CORE CLOCK STOP PASS");
    else $error("CORE CLOCK STOP FAIL: %0d errors", errors);
  end

endmodule
