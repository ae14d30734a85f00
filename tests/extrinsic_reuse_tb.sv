module extrinsic_reuse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CODEWORD_SYMBOLS = 3780;
  localparam int CODEWORD_BEATS = 1890;
  localparam real TDC_PERIOD = 10.0;

  // SETTINGS
  // +case=reuse streams four codewords at high rate and then offers words tagged with the first.
  // +case=low_rate runs the low-rate decoder at 25 Mbeat/s with a 160 us turnaround.
  string  case_name = "reuse";
  int     reuse_words = 40;
  real    clk_hi_period = 9.009;
  real    core_period;
  real    period_ticks;
  real    beat_interval;
  real    turnaround;
  int     returned_wanted;
  bit     failed = 0;

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("words=%d", reuse_words));
    if (case_name == "low_rate") begin
      core_period = 25.0;
      period_ticks = 4096.0;
      beat_interval = 40.0;
      turnaround = 160000.0;
      returned_wanted = 2;
      if ($value$plusargs("turnaround_us=%f", turnaround)) turnaround = turnaround * 1000.0;
    end else begin
      core_period = clk_hi_period;
      period_ticks = 1024.0;
      beat_interval = 0.0;
      turnaround = 0.0;
      returned_wanted = 0;
    end
  end

  task automatic fail(string message);
    $display("ERROR %s", message);
    failed = 1;
  endtask

  // CLOCKS AND RESETS
  logic clk_hi = 0;
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic dec_rst_n = 0;
  logic dec_core_rst_n = 0;

  initial begin
    #0.001;
    forever #(clk_hi_period / 2.0) clk_hi = ~clk_hi;
  end

  initial begin
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #200.0;
    core_rst_n = 1;
    dec_rst_n = 1;
    @(posedge clk_hi);
    dec_core_rst_n = 1;
  end

  // TIME BASE
  // The NCO is stood in for by a grid that starts at symbol 0 and position 0 at time 0.
  logic [3:0]        mapped_valid = 0;
  logic [3:0][15:0]  mapped_symbol = 0;
  logic [3:0][4:0]   mapped_slot = 0;
  logic [3:0]        mapped_half = 0;
  logic [17:0]       now = 0;
  logic [27:0]       base_time = 0;
  logic [15:0]       base_symbol = 0;
  logic [11:0]       base_position = 0;
  logic [17:0]       recip = 0;
  logic              base_valid = 0;

  // Every symbol holds one photon in the slot given by its codeword number, so that codewords that
  // share a buffer differ in every symbol.
  always @(posedge core_clk) begin
    longint ticks;
    longint symbol;
    ticks = longint'($realtime / TDC_PERIOD * 1024.0);
    symbol = longint'(real'(ticks) / period_ticks);
    now <= 18'(ticks / 1024);
    base_symbol <= 16'(symbol);
    base_time <= 28'(longint'(real'(symbol) * period_ticks));
    base_position <= 12'(symbol % CODEWORD_SYMBOLS);
    recip <= 18'(longint'(67108864.0 / period_ticks));
    base_valid <= core_rst_n;
    mapped_valid <= {3'b000, core_rst_n};
    mapped_symbol[0] <= 16'(symbol);
    mapped_slot[0] <= 5'((symbol / CODEWORD_SYMBOLS) % 16);
  end

  // DESIGN
  logic        stream_valid;
  logic        stream_ready;
  logic [63:0] stream_data;
  logic        stream_last;
  logic [1:0]  stream_buffer;
  logic        detector_read_valid;
  logic [1:0]  detector_read_buffer;
  logic [10:0] detector_read_address;
  logic [63:0] detector_read_data;
  logic [2:0]  detector_held;
  logic [1:0]  detector_write_buffer;
  logic        detector_writing;
  logic [10:0] detector_write_word;
  logic [1:0]  detector_macro_busy;
  logic [15:0] late_count;
  logic [15:0] overrun_count;
  logic        writing;
  logic        ring_busy;
  logic        extrinsic_valid;
  logic        extrinsic_stall;
  logic [31:0] extrinsic_data;
  logic [11:0] extrinsic_position;
  logic [1:0]  extrinsic_buffer;
  logic        error_valid;
  logic [15:0] error_value;
  logic        detector_dropped;
  logic        detector_busy;
  logic        dec_symbol_valid;
  logic        dec_symbol_ready = 0;
  logic [63:0] dec_symbol_data;
  logic        dec_symbol_last;
  logic [3:0]  dec_symbol_tag;
  logic        dec_extrinsic_valid = 0;
  logic        dec_extrinsic_ready;
  logic [31:0] dec_extrinsic_data = 0;
  logic        dec_extrinsic_last = 0;
  logic [3:0]  dec_extrinsic_tag = 0;
  logic [15:0] dropped_count;
  logic [15:0] length_error_count;
  logic        decoder_quiet;
  logic        symbol_core_busy;
  logic        extrinsic_core_busy;

  symbol_ring u_ring (
    .clk (core_clk), .rst_n (core_rst_n),
    .mapped_valid (mapped_valid), .mapped_symbol (mapped_symbol), .mapped_slot (mapped_slot),
    .mapped_half (mapped_half),
    .head_valid (4'd0), .head_coarse ('0), .now (now), .now_valid (core_rst_n), .window_guard (8'd8),
    .base_time (base_time), .base_symbol (base_symbol), .base_position (base_position), .recip (recip),
    .base_valid (base_valid), .prior_valid (1'b0), .prior_until (28'd0), .prior_base (28'd0),
    .prior_symbol (16'd0), .prior_recip (18'd0), .abandon (1'b0), .restart (1'b0),
    .stream_valid (stream_valid), .stream_ready (stream_ready), .stream_data (stream_data),
    .stream_last (stream_last), .stream_buffer (stream_buffer),
    .detector_read_valid (detector_read_valid), .detector_read_buffer (detector_read_buffer),
    .detector_read_address (detector_read_address), .detector_read_data (detector_read_data),
    .detector_held (detector_held), .detector_write_buffer (detector_write_buffer),
    .detector_writing (detector_writing), .detector_write_word (detector_write_word),
    .detector_macro_busy (detector_macro_busy), .rate_low (case_name == "low_rate"),
    .late_count (late_count), .overrun_count (overrun_count), .writing (writing), .busy (ring_busy)
  );

  error_detector u_detector (
    .clk (core_clk), .rst_n (core_rst_n),
    .extrinsic_valid (extrinsic_valid), .extrinsic_stall (extrinsic_stall), .extrinsic_data (extrinsic_data),
    .extrinsic_position (extrinsic_position), .extrinsic_buffer (extrinsic_buffer), .flywheel (1'b0),
    .detector_read_valid (detector_read_valid), .detector_read_buffer (detector_read_buffer),
    .detector_read_address (detector_read_address), .detector_read_data (detector_read_data),
    .detector_held (detector_held), .detector_write_buffer (detector_write_buffer),
    .detector_writing (detector_writing), .detector_write_word (detector_write_word),
    .detector_macro_busy (detector_macro_busy),
    .error_valid (error_valid), .error_value (error_value), .dropped (detector_dropped), .busy (detector_busy)
  );

  decoder_port u_port (
    .dec_clk (clk_hi), .decoder_clk (clk_hi), .dec_rst_n (dec_rst_n), .dec_core_rst_n (dec_core_rst_n),
    .dec_symbol_valid (dec_symbol_valid), .dec_symbol_ready (dec_symbol_ready),
    .dec_symbol_data (dec_symbol_data), .dec_symbol_last (dec_symbol_last), .dec_symbol_tag (dec_symbol_tag),
    .dec_extrinsic_valid (dec_extrinsic_valid), .dec_extrinsic_ready (dec_extrinsic_ready),
    .dec_extrinsic_data (dec_extrinsic_data), .dec_extrinsic_last (dec_extrinsic_last),
    .dec_extrinsic_tag (dec_extrinsic_tag),
    .core_clk (core_clk), .symbol_clk (core_clk), .extrinsic_clk (core_clk), .count_clk (core_clk),
    .core_rst_n (core_rst_n), .stream_valid (stream_valid), .stream_ready (stream_ready),
    .stream_data (stream_data), .stream_last (stream_last), .stream_buffer (stream_buffer),
    .extrinsic_valid (extrinsic_valid), .extrinsic_stall (extrinsic_stall), .extrinsic_data (extrinsic_data),
    .extrinsic_position (extrinsic_position), .extrinsic_buffer (extrinsic_buffer),
    .extrinsic_drop (1'b0), .stream_closed (1'b0), .detector_dropped (detector_dropped),
    .dropped_count (dropped_count), .length_error_count (length_error_count),
    .decoder_quiet (decoder_quiet), .symbol_core_busy (symbol_core_busy),
    .extrinsic_core_busy (extrinsic_core_busy)
  );

  // DECODER, SYMBOL SIDE
  // Beats are taken at the set rate, and every beat of a codeword is kept under its tag.
  typedef struct {
    int  tag;
    int  words;
    real start_time;
  } return_job_t;

  logic [63:0] received [16][CODEWORD_BEATS];
  int          beat_index = 0;
  int          codewords_received = 0;
  real         beat_credit = 0.0;
  return_job_t jobs[$];

  always @(posedge clk_hi) begin
    if (dec_symbol_valid && dec_symbol_ready) begin
      received[dec_symbol_tag][beat_index] = dec_symbol_data;
      beat_credit -= beat_interval;
      beat_index++;
      if (dec_symbol_last) begin
        if (beat_index != CODEWORD_BEATS) fail($sformatf("codeword tag %0d of %0d beats", dec_symbol_tag, beat_index));
        beat_index = 0;
        codewords_received++;
        if (codewords_received <= returned_wanted) jobs.push_back('{int'(dec_symbol_tag), CODEWORD_SYMBOLS, $realtime + turnaround});
      end
    end
    if (beat_credit < beat_interval) beat_credit += clk_hi_period;
    dec_symbol_ready <= dec_rst_n && beat_credit >= beat_interval;
  end

  // DECODER, EXTRINSIC SIDE
  // One word a clk_hi cycle whenever ready is high. The words of each used codeword are queued, so
  // that the detector's symbol can be compared with the one that the decoder received.
  int  word_index = 0;
  int  words_sent = 0;
  int  used_tag[$];
  int  used_position[$];
  bit  expect_used = 1;

  always @(posedge clk_hi) begin
    if (dec_extrinsic_valid && dec_extrinsic_ready) begin
      if (expect_used) begin
        used_tag.push_back(int'(dec_extrinsic_tag));
        used_position.push_back(word_index);
      end
      words_sent++;
      word_index++;
      if (word_index == jobs[0].words) begin
        word_index = 0;
        void'(jobs.pop_front());
      end
    end
    if (jobs.size() > 0 && $realtime >= jobs[0].start_time) begin
      dec_extrinsic_valid <= 1'b1;
      dec_extrinsic_tag <= 4'(jobs[0].tag);
      dec_extrinsic_data <= 32'h40c0_20e0 ^ 32'(word_index * 32'h01010101);
      dec_extrinsic_last <= word_index == jobs[0].words - 1;
    end else begin
      dec_extrinsic_valid <= 1'b0;
      dec_extrinsic_last <= 1'b0;
    end
  end

  // DETECTOR WATCH
  int errors_seen = 0;
  int mismatches = 0;
  int reads_under_write = 0;

  always @(posedge core_clk) begin
    if (error_valid) errors_seen++;
    if (detector_read_valid && writing && detector_read_buffer == detector_write_buffer) reads_under_write++;
    if (u_detector.mux_valid) begin
      logic [63:0] beat;
      logic [31:0] symbol_codes;
      int tag;
      int position;
      if (used_tag.size() == 0) begin
        mismatches++;
        if (mismatches <= 5) fail("the detector used a word that should have been dropped");
      end else begin
        tag = used_tag.pop_front();
        position = used_position.pop_front();
        beat = received[tag][position / 2];
        symbol_codes = position[0] ? beat[63:32] : beat[31:0];
        if (u_detector.codes !== symbol_codes) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("word %0d of tag %0d met codes %h, the decoder received %h", position, tag,
                           u_detector.codes, symbol_codes));
        end
      end
    end
  end

  task automatic wait_codewords(int count, real limit);
    real deadline;
    deadline = $realtime + limit;
    while (codewords_received < count && $realtime < deadline) #(100.0);
    if (codewords_received < count) fail($sformatf("%0d codewords received of %0d", codewords_received, count));
  endtask

  task automatic wait_returns(real limit);
    real deadline;
    deadline = $realtime + limit;
    while ((jobs.size() > 0 || u_detector.busy || extrinsic_valid) && $realtime < deadline) #(100.0);
    #(2000.0);
    if (jobs.size() > 0) fail("the extrinsic words were not all taken");
  endtask

  // CASES
  task automatic run_reuse();
    int dropped_before;
    int errors_before;

    // Tags 0 to 3, so that tag 3 has been written into the buffer of tag 0 and has left the ring
    wait_codewords(4, 250000.0);
    #(1000.0);
    dropped_before = dropped_count;
    errors_before = errors_seen;
    expect_used = 0;
    jobs.push_back('{0, reuse_words, $realtime});
    wait_returns(20000.0);
    $display("reuse: %0d words tagged 0 after tag 3, EXT_DROPPED rose by %0d, %0d errors", reuse_words,
             dropped_count - dropped_before, errors_seen - errors_before);
    if (errors_seen != errors_before)
      fail($sformatf("reuse: %0d of %0d words tagged 0 steered the loop with tag 3's symbols",
                     errors_seen - errors_before, reuse_words));
    if (dropped_count - dropped_before != reuse_words)
      fail($sformatf("reuse: EXT_DROPPED rose by %0d for %0d words of a reused buffer",
                     dropped_count - dropped_before, reuse_words));

    // tag 3 itself is still held and every word of it is used
    dropped_before = dropped_count;
    errors_before = errors_seen;
    expect_used = 1;
    jobs.push_back('{3, CODEWORD_SYMBOLS, $realtime});
    wait_returns(60000.0);
    if (errors_seen - errors_before != CODEWORD_SYMBOLS || dropped_count != dropped_before)
      fail($sformatf("reuse: tag 3 gave %0d errors and %0d drops of %0d words", errors_seen - errors_before,
                     dropped_count - dropped_before, CODEWORD_SYMBOLS));
  endtask

  task automatic run_low_rate();
    wait_codewords(returned_wanted, 1000000.0);
    wait_returns(800000.0);
    $display("low rate: %0d words returned, EXT_DROPPED %0d, %0d errors, %0d ring reads of a buffer being written",
             words_sent, dropped_count, errors_seen, reads_under_write);
    if (dropped_count != 0)
      fail($sformatf("low rate: EXT_DROPPED %0d of %0d words at the 160 us turnaround", dropped_count, words_sent));
    if (errors_seen != returned_wanted * CODEWORD_SYMBOLS)
      fail($sformatf("low rate: %0d errors of %0d words", errors_seen, returned_wanted * CODEWORD_SYMBOLS));
  endtask

  initial begin
    #300.0;
    if (case_name == "low_rate") run_low_rate();
    else run_reuse();
    if (late_count != 0 || overrun_count != 0)
      fail($sformatf("RING_LATE %0d and RING_OVERRUN %0d", late_count, overrun_count));
    if (mismatches != 0) fail($sformatf("%0d words met another codeword's symbols", mismatches));
    if (failed) begin
      $display("extrinsic_reuse FAIL");
      $fatal(1, "extrinsic_reuse failed");
    end
    $display("extrinsic_reuse PASS");
    $finish;
  end

endmodule
