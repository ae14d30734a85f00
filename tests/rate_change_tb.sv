module rate_change_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import slot_sync_model_pkg::*;

`ifdef PORT_DELAY_NS
  slot_sync_tb #(.PORT_DELAY_NS(`PORT_DELAY_NS)) bench ();
`else
  slot_sync_tb bench ();
`endif

  localparam int LANES = 4;
  localparam logic [3:0] TRAFFIC_PIXEL = 15;
  localparam real TOLERANCE = 0.1;
  localparam real STOP_MAX = 92.0;
  localparam real WATCH_AFTER_RESET = 200.0;

  // PROBES
  // The netlist keeps the kit cells that the RTL instantiates. There the switch output is read at its
  // OR cell, whose two inputs are the gated clk_hi and clk_lo, so each high phase is traced to its source
  // through the delays. The RTL runs without delays, so a phase is traced to the source clock that rose
  // in the same instant.
`ifdef NETLIST
  wire switch_output = bench.dut.\u_clock_switch.u_output_or.u_cell .X;
  wire gated_hi = bench.dut.\u_clock_switch.u_output_or.u_cell .A;
  wire gated_lo = bench.dut.\u_clock_switch.u_output_or.u_cell .B;
  wire core_clock = bench.dut.\u_core_test_mux.u_cell .X;
`else
  wire switch_output = bench.dut.u_clock_switch.clk_out;
  wire core_clock = bench.dut.u_core_test_mux.clk_out;
`endif

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("%0.3f ns RATE CHANGE ERROR %s", $realtime, message);
  endfunction

  // SHORTEST STOP
  // Release 1.0's bound holds at its 9.009 ns clk_hi. A faster grade passes its own with +stop_min_ns,
  // since half a clk_lo period and one and a half clk_hi periods shrink with clk_hi.
  real stop_min = 26.0;

  initial void'($value$plusargs("stop_min_ns=%f", stop_min));

  function automatic void check_stop(string probe, real stop);
    if (stop < stop_min - TOLERANCE || stop > STOP_MAX + TOLERANCE)
      fail($sformatf("%s stopped %0.3f ns, outside %0.1f to %0.1f ns", probe, stop, stop_min, STOP_MAX));
  endfunction

  // SOURCE CLOCKS
  // The shortest phase of each source is measured, not assumed, so a change of the bench's periods
  // moves the limits with it.
  real source_rise[2] = '{-1.0, -1.0};
  real source_fall[2] = '{-1.0, -1.0};
  real source_high[2] = '{1.0e9, 1.0e9};
  real source_low[2] = '{1.0e9, 1.0e9};
  string source_name[2] = '{"clk_hi", "clk_lo"};

  function automatic void source_edge(int source, logic level);
    if (level === 1'b1) begin
      if (source_fall[source] >= 0.0 && $realtime - source_fall[source] < source_low[source])
        source_low[source] = $realtime - source_fall[source];
      source_rise[source] = $realtime;
    end else if (level === 1'b0) begin
      if (source_rise[source] >= 0.0 && $realtime - source_rise[source] < source_high[source])
        source_high[source] = $realtime - source_rise[source];
      source_fall[source] = $realtime;
    end
  endfunction

  always @(bench.clk_hi) source_edge(0, bench.clk_hi);
  always @(bench.clk_lo) source_edge(1, bench.clk_lo);

  // No phase at the mux output may be shorter than the shortest phase of either source clock, which
  // is clk_hi's, less the tolerance for unequal rise and fall delays on the clock path.
  function automatic real runt_limit();
    real shortest;
    shortest = source_high[0];
    foreach (source_high[s]) begin
      if (source_high[s] < shortest) shortest = source_high[s];
      if (source_low[s] < shortest) shortest = source_low[s];
    end
    return shortest - TOLERANCE;
  endfunction

  // TRAFFIC AT THE PORTS
  longint taken[LANES];
  longint taken_traffic[LANES];
  longint offered_cycles[LANES];
  real    first_traffic_time[LANES];
  real    last_traffic_time[LANES];
  bit     other_pixel_seen[LANES];

  initial
    for (int n = 0; n < LANES; n++) begin
      taken[n] = 0;
      taken_traffic[n] = 0;
      offered_cycles[n] = 0;
      first_traffic_time[n] = -1.0;
      last_traffic_time[n] = -1.0;
      other_pixel_seen[n] = 0;
    end

  always @(posedge bench.tdc_clk)
    for (int n = 0; n < LANES; n++) begin
      if (bench.tdc_valid[n] === 1'b1) offered_cycles[n]++;
      if (bench.tdc_valid[n] === 1'b1 && bench.tdc_ready[n] === 1'b1) begin
        taken[n]++;
        if (bench.tdc_data[32 * n + 28 +: 4] == TRAFFIC_PIXEL) begin
          taken_traffic[n]++;
          if (first_traffic_time[n] < 0.0) first_traffic_time[n] = $realtime;
          last_traffic_time[n] = $realtime;
        end else begin
          other_pixel_seen[n] = 1;
        end
      end
    end

  // REGISTER READS AND WRITES
  // The bench reads back the traffic pixel's histogram words and the LATE_COUNT of every lane once
  // its traffic has drained. Those reads are taken from the bus, so the count of events out of each
  // lane comes from the design's own registers in both the RTL and the netlist.
  logic [31:0] histogram_read[LANES][16];
  real         histogram_read_time[LANES][16];
  logic [31:0] histogram_written[LANES][16];
  real         histogram_write_time[LANES][16];
  logic [31:0] late_read[LANES];
  real         late_read_time[LANES];
  logic [31:0] ring_late_read = '0;
  real         ring_late_read_time = -1.0;
  int          rate_writes = 0;

  initial
    for (int n = 0; n < LANES; n++) begin
      late_read[n] = '0;
      late_read_time[n] = -1.0;
      for (int b = 0; b < 16; b++) begin
        histogram_read[n][b] = '0;
        histogram_read_time[n][b] = -1.0;
        histogram_written[n][b] = '0;
        histogram_write_time[n][b] = -1.0;
      end
    end

  logic [15:0] data_address;
  logic        data_write;
  bit          data_phase = 0;

  function automatic bit traffic_word(logic [15:0] address, output int lane, output int bin);
    lane = (address - REG_HISTOGRAM) / 1024;
    bin = (address % 64) / 4;
    return address >= REG_HISTOGRAM && address < REG_HISTOGRAM + 16'(1024 * LANES)
           && address[9:6] == TRAFFIC_PIXEL && address[1:0] == 2'b00;
  endfunction

  always @(posedge bench.hclk) begin
    int lane;
    int bin;
    if (data_phase && bench.hreadyout === 1'b1 && bench.hresp === 1'b0) begin
      if (traffic_word(data_address, lane, bin)) begin
        if (data_write) begin
          histogram_written[lane][bin] = bench.hwdata;
          histogram_write_time[lane][bin] = $realtime;
        end else begin
          histogram_read[lane][bin] = bench.hrdata;
          histogram_read_time[lane][bin] = $realtime;
        end
      end
      if (!data_write && data_address >= REG_LATE_COUNT && data_address < REG_LATE_COUNT + 16'(4 * LANES)
          && !other_pixel_seen[(data_address - REG_LATE_COUNT) / 4]) begin
        late_read[(data_address - REG_LATE_COUNT) / 4] = bench.hrdata;
        late_read_time[(data_address - REG_LATE_COUNT) / 4] = $realtime;
      end
      if (!data_write && data_address == REG_RING_LATE) begin
        ring_late_read = bench.hrdata;
        ring_late_read_time = $realtime;
      end
      data_phase = 0;
    end else if (data_phase && bench.hreadyout === 1'b1) begin
      data_phase = 0;
    end
    if (bench.hsel === 1'b1 && bench.htrans[1] === 1'b1 && bench.hready === 1'b1) begin
      data_address = bench.haddr;
      data_write = bench.hwrite;
      data_phase = 1;
      if (bench.hwrite === 1'b1 && bench.haddr == REG_RATE) rate_writes++;
    end
  end

  // PULSES AT THE SWITCH OUTPUT AND AT THE CORE CLOCK
  bit  watching = 0;
  real probe_rise[2] = '{-1.0, -1.0};
  real probe_fall[2] = '{-1.0, -1.0};
  real shortest_high[2] = '{1.0e9, 1.0e9};
  real shortest_low[2] = '{1.0e9, 1.0e9};
  real shortest_high_from[2] = '{1.0e9, 1.0e9};
  real shortest_low_from[2] = '{1.0e9, 1.0e9};
  string probe_name[2] = '{"switch output", "core clock"};

  always @(posedge bench.core_rst_n) begin
    #(WATCH_AFTER_RESET);
    if (bench.core_rst_n === 1'b1) watching = 1;
  end

  always @(negedge bench.core_rst_n) watching = 0;

  function automatic void measure(int probe, logic level);
    real width;
    if (!watching) return;
    if ($isunknown(level)) begin
      fail($sformatf("%s is %b", probe_name[probe], level));
      return;
    end
    if (level) begin
      if (probe_fall[probe] >= 0.0) begin
        width = $realtime - probe_fall[probe];
        if (width < shortest_low[probe]) shortest_low[probe] = width;
        if (width < runt_limit())
          fail($sformatf("low pulse of %0.3f ns at the %s, under %0.3f ns", width, probe_name[probe], runt_limit()));
      end
      probe_rise[probe] = $realtime;
    end else begin
      if (probe_rise[probe] >= 0.0) begin
        width = $realtime - probe_rise[probe];
        if (width < shortest_high[probe]) shortest_high[probe] = width;
        if (width < runt_limit())
          fail($sformatf("high pulse of %0.3f ns at the %s, under %0.3f ns", width, probe_name[probe], runt_limit()));
      end
      probe_fall[probe] = $realtime;
    end
  endfunction

  always @(switch_output) measure(0, switch_output);
  always @(core_clock) measure(1, core_clock);

  // SWITCHES
  // A rising edge from the other source than the last high phase ends a switch. Its stop runs from the
  // last rising edge of the old clock at the switch output to the first rising edge of the new one.
  typedef struct {
    real    time_ns;
    int     to_source;
    real    stop_ns;
    longint offered[LANES];
    longint taken[LANES];
  } switch_t;

  switch_t switches[$];
  int      last_source = -1;
  real     last_source_rise = -1.0;
  longint  offered_at_rise[LANES];
  longint  taken_at_rise[LANES];

  function automatic int rising_source();
`ifdef NETLIST
    if (gated_hi === 1'b1 && gated_lo === 1'b1) begin
      fail("both gated clocks are high at the switch output");
      return -1;
    end
    if (gated_hi === 1'b1) return 0;
    if (gated_lo === 1'b1) return 1;
`else
    if (source_rise[0] == $realtime && source_rise[1] != $realtime) return 0;
    if (source_rise[1] == $realtime && source_rise[0] != $realtime) return 1;
    if (source_rise[0] == $realtime) return last_source;
`endif
    fail("the switch output rose without a rising source clock");
    return -1;
  endfunction

  always @(posedge switch_output) begin
    int source;
    real high_from;
    source = -1;
    #0;
    if (!watching) begin
      last_source = -1;
    end else begin
      source = rising_source();
      if (source >= 0 && last_source >= 0 && source != last_source) begin
        switch_t item;
        item.time_ns = $realtime;
        item.to_source = source;
        item.stop_ns = $realtime - last_source_rise;
        for (int n = 0; n < LANES; n++) begin
          item.offered[n] = offered_cycles[n] - offered_at_rise[n];
          item.taken[n] = taken[n] - taken_at_rise[n];
        end
        switches.push_back(item);
        check_stop("switch output", item.stop_ns);
      end else if (source >= 0 && source == last_source) begin
        if ($realtime - probe_fall[0] < shortest_low_from[source])
          shortest_low_from[source] = $realtime - probe_fall[0];
        if ($realtime - probe_fall[0] < source_low[source] - TOLERANCE)
          fail($sformatf("low phase of %0.3f ns from %s, whose own is %0.3f ns", $realtime - probe_fall[0],
                         source_name[source], source_low[source]));
      end
      last_source = source;
      last_source_rise = $realtime;
    end
    for (int n = 0; n < LANES; n++) begin
      offered_at_rise[n] = offered_cycles[n];
      taken_at_rise[n] = taken[n];
    end
    @(negedge switch_output);
    if (watching && source >= 0 && last_source_rise >= 0.0) begin
      high_from = $realtime - last_source_rise;
      if (high_from < shortest_high_from[source]) shortest_high_from[source] = high_from;
      if (high_from < source_high[source] - TOLERANCE)
        fail($sformatf("high phase of %0.3f ns from %s, whose own is %0.3f ns", high_from, source_name[source],
                       source_high[source]));
    end
  end

  // STOPS AT THE CORE CLOCK
  // The core clock leaves the test mux after the switch output, and its stop is measured there in the
  // same way.
  typedef struct {
    real time_ns;
    int  to_source;
    real stop_ns;
  } core_stop_t;

  core_stop_t core_stops[$];
  int         core_last_source = -1;
  real        core_last_rise = -1.0;

  always @(posedge core_clock) begin
    int source;
    #0;
    if (!watching) begin
      core_last_source = -1;
    end else begin
      source = rising_source();
      if (source >= 0 && core_last_source >= 0 && source != core_last_source) begin
        core_stops.push_back('{$realtime, source, $realtime - core_last_rise});
        check_stop("core clock", $realtime - core_last_rise);
      end
      core_last_source = source;
      core_last_rise = $realtime;
    end
  end

  // RESULT
  // The bench ends the run with $finish, so the result is drawn up when the run ends.
  final begin
    int  traffic_pairs;
    longint mapped;
    longint dropped;
    longint written;
    bit  counted;

    $display("RATE CHANGE source phases: clk_hi high %0.3f low %0.3f ns, clk_lo high %0.3f low %0.3f ns, runt limit %0.3f ns",
             source_high[0], source_low[0], source_high[1], source_low[1], runt_limit());
    for (int probe = 0; probe < 2; probe++)
      $display("RATE CHANGE %s: shortest high %0.3f ns, shortest low %0.3f ns", probe_name[probe],
               shortest_high[probe], shortest_low[probe]);
    for (int s = 0; s < 2; s++)
      $display("RATE CHANGE switch output on %s: shortest high %0.3f ns, shortest low %0.3f ns", source_name[s],
               shortest_high_from[s], shortest_low_from[s]);

    // switches
    traffic_pairs = 0;
    foreach (switches[k]) begin
      bit all_offered;
      all_offered = 1;
      for (int n = 0; n < LANES; n++) if (switches[k].offered[n] == 0) all_offered = 0;
      $display("RATE CHANGE switch %0d at %0.3f ns to %s: stopped %0.3f ns, offered %0d %0d %0d %0d and taken %0d %0d %0d %0d tdc_clk cycles by lane during the stop",
               k + 1, switches[k].time_ns, source_name[switches[k].to_source], switches[k].stop_ns,
               switches[k].offered[0], switches[k].offered[1], switches[k].offered[2], switches[k].offered[3],
               switches[k].taken[0], switches[k].taken[1], switches[k].taken[2], switches[k].taken[3]);
      if (k > 0 && switches[k].to_source == 0 && switches[k - 1].to_source == 1 && all_offered) begin
        bit before_offered;
        before_offered = 1;
        for (int n = 0; n < LANES; n++) if (switches[k - 1].offered[n] == 0) before_offered = 0;
        if (before_offered) traffic_pairs++;
      end
    end
    if (switches.size() < 2) fail($sformatf("%0d switches seen at the switch output", switches.size()));
    if (core_stops.size() != switches.size())
      fail($sformatf("%0d switches at the core clock, %0d at the switch output", core_stops.size(), switches.size()));

    // stops by direction
    foreach (core_stops[k])
      $display("RATE CHANGE core clock switch %0d at %0.3f ns to %s: stopped %0.3f ns", k + 1, core_stops[k].time_ns,
               source_name[core_stops[k].to_source], core_stops[k].stop_ns);
    for (int s = 0; s < 2; s++) begin
      real shortest_output;
      real shortest_core;
      int  count;
      shortest_output = 1.0e9;
      shortest_core = 1.0e9;
      count = 0;
      foreach (switches[k])
        if (switches[k].to_source == s && switches[k].stop_ns < shortest_output) shortest_output = switches[k].stop_ns;
      foreach (core_stops[k])
        if (core_stops[k].to_source == s) begin
          count++;
          if (core_stops[k].stop_ns < shortest_core) shortest_core = core_stops[k].stop_ns;
        end
      if (count > 0)
        $display("RATE CHANGE stops to %s: %0d, shortest %0.3f ns at the switch output and %0.3f ns at the core clock, bounds %0.1f to %0.1f ns",
                 source_name[s], count, shortest_output, shortest_core, stop_min, STOP_MAX);
    end
    if (traffic_pairs == 0) fail("no switch to clk_lo and back with every lane offered during both stops");

    // events in and out
    for (int n = 0; n < LANES; n++) begin
      counted = 1;
      mapped = 0;
      for (int b = 0; b < 16; b++) begin
        if (histogram_read_time[n][b] <= last_traffic_time[n]) counted = 0;
        if (histogram_write_time[n][b] < 0.0 || histogram_write_time[n][b] >= first_traffic_time[n]) counted = 0;
        mapped += histogram_read[n][b] - histogram_written[n][b];
      end
      if (late_read_time[n] <= last_traffic_time[n]) counted = 0;
      dropped = late_read[n][15:0];
      $display("RATE CHANGE lane %0d: %0d events in, %0d mapped, %0d dropped and counted, %0d taken in all",
               n, taken_traffic[n], mapped, dropped, taken[n]);
      if (taken_traffic[n] == 0) fail($sformatf("lane %0d took no event", n));
      else if (!counted) fail($sformatf("lane %0d: its histogram words and LATE_COUNT were not all read after its traffic ended, or were written during it", n));
      else if (mapped + dropped != taken_traffic[n])
        fail($sformatf("lane %0d: %0d events in, %0d mapped and %0d dropped, so %0d lost", n, taken_traffic[n],
                       mapped, dropped, taken_traffic[n] - mapped - dropped));
    end
    if (ring_late_read_time >= 0.0) $display("RATE CHANGE RING_LATE %0d", ring_late_read[15:0]);

    if (bench.errors != 0) fail($sformatf("the bench's own checks found %0d errors", bench.errors));
    if (errors == 0) begin
      $display("RATE CHANGE PASS: %0d switches, %0d under traffic to clk_lo and back, no phase under %0.3f ns, no event lost",
               switches.size(), 2 * traffic_pairs, runt_limit());
    end else begin
      $display("RATE CHANGE FAIL: %0d errors", errors);
      $error("RATE CHANGE FAIL");
    end
  end

endmodule
