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

  // KEPT SYMBOL
  // At a rate change the NCO holds the TDC time of its first cycle at the new rate, the switch time
  // that separates events of the old rate from those of the new. The symbol in progress at that
  // time on the old grid must keep its number and its start, and the bench finds the symbol whose
  // start the old and the new grid share (the one before stream_from_symbol). Within two ticks of a
  // symbol edge either neighbour is taken, since the bench's grid is ideal and the NCO's is not.
  real switch_ticks[$];
  int  switches_checked = 0;

  always @(posedge bench.dut.u_symbol_nco.clk) begin
    if (bench.dut.u_symbol_nco.rate_change === 1'b1 && bench.dut.u_symbol_nco.base_valid === 1'b1
        && bench.dut.u_symbol_nco.anchor === 1'b0) begin
      longint now_ticks;
      longint held;
      #1;
      now_ticks = bench.now_ticks();
      held = longint'(bench.dut.u_symbol_nco.prior_until);
      switch_ticks.push_back(real'(now_ticks + ((held - now_ticks) % (1 << 28) + (1 << 28) + (1 << 27)) % (1 << 28)
                                   - (1 << 27)));
    end
  end

  always @(bench.stream_from_symbol) begin
    if (bench.grid_symbol.size() >= 2) begin
      int  k;
      real ticks;
      real position;
      longint in_progress;
      longint kept;
      k = bench.grid_symbol.size() - 2;
      kept = bench.stream_from_symbol - 1;
      if (switch_ticks.size() == 0) begin
        errors++;
        $display("%0.3f ns KEPT SYMBOL ERROR symbol %0d kept with no rate change seen in the NCO", $realtime, kept);
      end else begin
        ticks = switch_ticks.pop_front();
        position = (ticks - bench.grid_tick[k]) / bench.grid_period[k];
        in_progress = bench.grid_symbol[k] + longint'($floor(position));
        switches_checked++;
        if (kept != in_progress
            && !(kept == in_progress - 1 && (position - $floor(position)) * bench.grid_period[k] < 2.0)
            && !(kept == in_progress + 1 && ($floor(position) + 1.0 - position) * bench.grid_period[k] < 2.0)) begin
          errors++;
          $display("%0.3f ns KEPT SYMBOL ERROR symbol %0d kept, symbol %0d in progress at the switch time %0.1f ticks",
                   $realtime, kept, in_progress, ticks);
        end else
          $display("%0.3f ns KEPT SYMBOL symbol %0d kept, in progress at the switch time %0.1f ticks", $realtime, kept,
                   ticks);
      end
    end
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
    $display("KEPT SYMBOL %0d of %0d rate changes checked", switches_checked, switches[0] + switches[1]);
    if (switches_checked != switches[0] + switches[1]) begin
      errors++;
      $display("KEPT SYMBOL ERROR %0d rate changes checked, %0d seen", switches_checked, switches[0] + switches[1]);
    end
    if (bench.errors != 0) errors++;
    if (errors == 0) $display("CORE CLOCK STOP PASS");
    else $error("CORE CLOCK STOP FAIL: %0d errors", errors);
  end

endmodule
