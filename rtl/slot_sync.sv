// Photon-counting PPM slot synchronizer between the TDC front end and the SCPPM decoder.
module slot_sync #(
    parameter int HYPOTHESES = 5
) (
    // INGRESS
    input  logic [3:0]   tdc_valid,
    output logic [3:0]   tdc_ready,
    input  logic [127:0] tdc_data,

    // SYMBOLS
    output logic         dec_symbol_valid,
    input  logic         dec_symbol_ready,
    output logic [63:0]  dec_symbol_data,
    output logic         dec_symbol_last,
    output logic [3:0]   dec_symbol_tag,

    // EXTRINSICS
    input  logic         dec_extrinsic_valid,
    output logic         dec_extrinsic_ready,
    input  logic [31:0]  dec_extrinsic_data,
    input  logic         dec_extrinsic_last,
    input  logic [3:0]   dec_extrinsic_tag,

    // REGISTER PORT
    input  logic         hsel,
    input  logic [15:0]  haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]   htrans,               // bit 1 alone tells a transfer
    input  logic [2:0]   hburst,
    input  logic [3:0]   hprot,
    input  logic         hmastlock,
    // verilator lint_on UNUSEDSIGNAL
    input  logic         hwrite,
    input  logic [2:0]   hsize,
    input  logic [31:0]  hwdata,
    input  logic         hready,
    output logic         hreadyout,
    output logic         hresp,
    output logic [31:0]  hrdata,

    // CLOCKS AND RESETS
    input  logic         clk_hi,
    input  logic         clk_lo,
    input  logic         tdc_clk,
    input  logic         hclk,
    input  logic         scan_clk,
    input  logic         core_rst_n,
    input  logic         tdc_rst_n,
    input  logic         dec_rst_n,
    input  logic         hresetn,

    // SCAN
    input  logic         scan_mode,
    input  logic         scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]  scan_in,              // stitched by the flow
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0]  scan_out
);

    // CLOCK STRUCTURE
    logic switched_clk;
    logic core_clk;
    logic ingress_clk;
    logic ring_clk;
    logic histogram_clk;
    logic acquisition_clk;
    logic detector_clk;
    logic loop_clk;
    logic registers_clk;
    logic tdc_root_clk;
    logic ingress_write_clk;
    logic dec_root_clk;
    logic decoder_clk;
    logic hclk_root_clk;
    logic clock_enable_hi;
    logic clock_enable_lo;
    logic divided_hi;
    logic divided_lo;
    logic rate_select;
    logic ingress_gate_enable;
    logic ring_gate_enable;
    logic ring_restart;
    logic histogram_gate_enable;
    logic acquisition_gate_enable;
    logic detector_gate_enable;
    logic loop_gate_enable;
    logic registers_gate_enable;
    logic ingress_write_gate_enable;
    logic decoder_gate_enable;

    clock_switch u_clock_switch (
        .clk_hi     (clk_hi),
        .clk_lo     (clk_lo),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .select_low (rate_select),
        .clk_out    (switched_clk),
        .enable_hi  (clock_enable_hi),
        .enable_lo  (clock_enable_lo),
        .divided_hi (divided_hi),
        .divided_lo (divided_lo)
    );

    clock_mux u_core_test_mux (
        .clk0    (switched_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (core_clk)
    );

    clock_gate u_gate_ingress (
        .clk         (core_clk),
        .enable      (ingress_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (ingress_clk)
    );

    clock_gate u_gate_ring (
        .clk         (core_clk),
        .enable      (ring_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (ring_clk)
    );

    clock_gate u_gate_histogram (
        .clk         (core_clk),
        .enable      (histogram_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (histogram_clk)
    );

    clock_gate u_gate_acquisition (
        .clk         (core_clk),
        .enable      (acquisition_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (acquisition_clk)
    );

    clock_gate u_gate_detector (
        .clk         (core_clk),
        .enable      (detector_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (detector_clk)
    );

    clock_gate u_gate_loop (
        .clk         (core_clk),
        .enable      (loop_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (loop_clk)
    );

    clock_gate u_gate_registers (
        .clk         (core_clk),
        .enable      (registers_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (registers_clk)
    );

    clock_mux u_tdc_test_mux (
        .clk0    (tdc_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (tdc_root_clk)
    );

    clock_gate u_gate_ingress_write (
        .clk         (tdc_root_clk),
        .enable      (ingress_write_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (ingress_write_clk)
    );

    clock_mux u_dec_test_mux (
        .clk0    (clk_hi),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (dec_root_clk)
    );

    clock_gate u_gate_decoder (
        .clk         (dec_root_clk),
        .enable      (decoder_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (decoder_clk)
    );

    clock_mux u_hclk_test_mux (
        .clk0    (hclk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (hclk_root_clk)
    );

    // RESETS
    logic core_reset_n;
    logic tdc_reset_n;
    logic dec_reset_n;
    logic hclk_reset_n;
    logic tdc_core_reset_n;
    logic dec_core_reset_n;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_reset_n)
    );

    reset_sync u_tdc_reset_sync (
        .clk       (tdc_root_clk),
        .rst_n_in  (tdc_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tdc_reset_n)
    );

    reset_sync u_dec_reset_sync (
        .clk       (dec_root_clk),
        .rst_n_in  (dec_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (dec_reset_n)
    );

    reset_sync u_hclk_reset_sync (
        .clk       (hclk_root_clk),
        .rst_n_in  (hresetn),
        .scan_mode (scan_mode),
        .rst_n_out (hclk_reset_n)
    );

    // CORE RESET AT THE PORTS
    reset_sync u_tdc_core_reset_sync (
        .clk       (tdc_root_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (tdc_core_reset_n)
    );

    reset_sync u_dec_core_reset_sync (
        .clk       (dec_root_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (dec_core_reset_n)
    );

    // INGRESS
    logic [3:0]        head_valid;
    logic [3:0][31:0]  head_data;
    logic [3:0][17:0]  head_coarse;
    logic [3:0]        pop;
    logic [3:0]        fifo_empty;
    logic [3:0]        accepted;
    logic [3:0][15:0]  discard_count;
    logic [3:0]        discard_acknowledge;
    logic [3:0]        write_quiet;
    logic [3:0]        ingress_busy;
    logic [3:0]        offered;
    logic [3:0][17:0]  offered_coarse;
    logic              discard_request;
    logic [17:0]       now;
    logic              now_valid;
    logic [15:0]       now_cycles;

    event_fifo u_event_fifo0 (
        .tdc_clk             (tdc_root_clk),
        .write_clk           (ingress_write_clk),
        .tdc_rst_n           (tdc_reset_n),
        .tdc_core_rst_n      (tdc_core_reset_n),
        .tdc_valid           (tdc_valid[0]),
        .tdc_ready           (tdc_ready[0]),
        .tdc_data            (tdc_data[31:0]),
        .accepted            (accepted[0]),
        .discard_count       (discard_count[0]),
        .write_quiet         (write_quiet[0]),
        .core_clk            (core_clk),
        .read_clk            (ingress_clk),
        .core_rst_n          (core_reset_n),
        .head_valid          (head_valid[0]),
        .head_data           (head_data[0]),
        .pop                 (pop[0]),
        .empty               (fifo_empty[0]),
        .discard_request     (discard_request),
        .discard_acknowledge (discard_acknowledge[0]),
        .read_busy           (ingress_busy[0])
    );

    event_fifo u_event_fifo1 (
        .tdc_clk             (tdc_root_clk),
        .write_clk           (ingress_write_clk),
        .tdc_rst_n           (tdc_reset_n),
        .tdc_core_rst_n      (tdc_core_reset_n),
        .tdc_valid           (tdc_valid[1]),
        .tdc_ready           (tdc_ready[1]),
        .tdc_data            (tdc_data[63:32]),
        .accepted            (accepted[1]),
        .discard_count       (discard_count[1]),
        .write_quiet         (write_quiet[1]),
        .core_clk            (core_clk),
        .read_clk            (ingress_clk),
        .core_rst_n          (core_reset_n),
        .head_valid          (head_valid[1]),
        .head_data           (head_data[1]),
        .pop                 (pop[1]),
        .empty               (fifo_empty[1]),
        .discard_request     (discard_request),
        .discard_acknowledge (discard_acknowledge[1]),
        .read_busy           (ingress_busy[1])
    );

    event_fifo u_event_fifo2 (
        .tdc_clk             (tdc_root_clk),
        .write_clk           (ingress_write_clk),
        .tdc_rst_n           (tdc_reset_n),
        .tdc_core_rst_n      (tdc_core_reset_n),
        .tdc_valid           (tdc_valid[2]),
        .tdc_ready           (tdc_ready[2]),
        .tdc_data            (tdc_data[95:64]),
        .accepted            (accepted[2]),
        .discard_count       (discard_count[2]),
        .write_quiet         (write_quiet[2]),
        .core_clk            (core_clk),
        .read_clk            (ingress_clk),
        .core_rst_n          (core_reset_n),
        .head_valid          (head_valid[2]),
        .head_data           (head_data[2]),
        .pop                 (pop[2]),
        .empty               (fifo_empty[2]),
        .discard_request     (discard_request),
        .discard_acknowledge (discard_acknowledge[2]),
        .read_busy           (ingress_busy[2])
    );

    event_fifo u_event_fifo3 (
        .tdc_clk             (tdc_root_clk),
        .write_clk           (ingress_write_clk),
        .tdc_rst_n           (tdc_reset_n),
        .tdc_core_rst_n      (tdc_core_reset_n),
        .tdc_valid           (tdc_valid[3]),
        .tdc_ready           (tdc_ready[3]),
        .tdc_data            (tdc_data[127:96]),
        .accepted            (accepted[3]),
        .discard_count       (discard_count[3]),
        .write_quiet         (write_quiet[3]),
        .core_clk            (core_clk),
        .read_clk            (ingress_clk),
        .core_rst_n          (core_reset_n),
        .head_valid          (head_valid[3]),
        .head_data           (head_data[3]),
        .pop                 (pop[3]),
        .empty               (fifo_empty[3]),
        .discard_request     (discard_request),
        .discard_acknowledge (discard_acknowledge[3]),
        .read_busy           (ingress_busy[3])
    );

    for (genvar n = 0; n < 4; n++) begin : g_head_coarse
        assign head_coarse[n] = head_data[n][27:10];
        assign offered[n] = tdc_valid[n] & tdc_ready[n];
        assign offered_coarse[n] = tdc_data[32 * n + 27 -: 18];
    end

    ingress_gate_control u_ingress_gate_control (
        .clk                       (tdc_root_clk),
        .rst_n                     (tdc_reset_n),
        .write_quiet               (write_quiet),
        .ingress_write_gate_enable (ingress_write_gate_enable)
    );

    tdc_time u_tdc_time (
        .tdc_clk         (tdc_root_clk),
        .tdc_rst_n       (tdc_reset_n),
        .offered         (offered),
        .offered_coarse  (offered_coarse),
        .accepted        (accepted),
        .core_clk        (core_clk),
        .core_rst_n      (core_reset_n),
        .now             (now),
        .now_valid       (now_valid),
        .now_cycles      (now_cycles)
    );

    // NCO AND LOOP
    logic              rate_low;
    logic [28:0]       period_hi;
    logic [28:0]       period_lo;
    logic [17:0]       recip_hi;
    logic [17:0]       recip_lo;
    logic [15:0]       core_ticks_hi;
    logic [15:0]       core_ticks_lo;
    logic              step_valid;
    logic [31:0]       phase_step;
    logic [31:0]       period_step;
    logic              adjust_valid;
    logic [31:0]       adjust_value;
    logic              apply_valid;
    // The bank gives bin * ACQ_BIN_TICKS in 2^-16 ticks, with eight zero bits below and two
    // above, and the NCO takes the same product in 2^-8 ticks.
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0]       apply_offset;
    // verilator lint_on UNUSEDSIGNAL
    logic              slip_valid;
    logic [11:0]       slip_value;
    logic              nco_capture;
    logic [27:0]       capture_time;
    logic [15:0]       capture_symbol;
    logic [11:0]       capture_position;
    logic [28:0]       nco_period;
    logic [3:0][27:0]  base_time_copy;
    logic [27:0]       base_time;
    logic [15:0]       base_symbol;
    logic [11:0]       base_position;
    logic [17:0]       recip;
    logic              base_valid;
    logic              prior_valid;
    logic [27:0]       prior_until;
    logic [27:0]       prior_base;
    logic [15:0]       prior_symbol;
    logic [17:0]       prior_recip;
    logic              symbol_advance;
    logic              flywheel;
    logic              switch_busy;        // the NCO's grid moves at a rate change
    logic              grid_low;
    logic              error_valid;
    logic [15:0]       error_value;
    logic              loop_enable;
    logic [4:0]        phase_shift;
    logic [4:0]        period_shift;
    logic              loop_busy;

    symbol_nco u_symbol_nco (
        .clk              (core_clk),
        .loop_clk         (loop_clk),
        .mapper_clk       (ingress_clk),
        .register_clk     (registers_clk),
        .rst_n            (core_reset_n),
        .now              (now),
        .now_valid        (now_valid),
        .now_cycles       (now_cycles),
        .dropout          (discard_request),
        .rate_low         (rate_low),
        .period_hi        (period_hi),
        .period_lo        (period_lo),
        .recip_hi         (recip_hi),
        .recip_lo         (recip_lo),
        .core_ticks_hi    (core_ticks_hi),
        .core_ticks_lo    (core_ticks_lo),
        .step_valid       (step_valid),
        .phase_step       (phase_step),
        .period_step      (period_step),
        .adjust_valid     (adjust_valid),
        .adjust_value     (adjust_value),
        .apply_valid      (apply_valid),
        .apply_offset     (apply_offset[29:8]),
        .slip_valid       (slip_valid),
        .slip_value       (slip_value),
        .capture          (nco_capture),
        .capture_time     (capture_time),
        .capture_symbol   (capture_symbol),
        .capture_position (capture_position),
        .period           (nco_period),
        .base_time_copy   (base_time_copy),
        .base_time        (base_time),
        .base_symbol      (base_symbol),
        .base_position    (base_position),
        .recip            (recip),
        .base_valid       (base_valid),
        .symbol_advance   (symbol_advance),
        .flywheel         (flywheel),
        .switch_busy      (switch_busy),
        .grid_low         (grid_low),
        .prior_valid      (prior_valid),
        .prior_until      (prior_until),
        .prior_base       (prior_base),
        .prior_symbol     (prior_symbol),
        .prior_recip      (prior_recip)
    );

    loop_filter u_loop_filter (
        .clk          (loop_clk),
        .rst_n        (core_reset_n),
        .error_valid  (error_valid),
        .error_value  (error_value),
        .loop_enable  (loop_enable),
        .phase_shift  (phase_shift),
        .period_shift (period_shift),
        .step_valid   (step_valid),
        .phase_step   (phase_step),
        .period_step  (period_step),
        .busy         (loop_busy)
    );

    // SLOT MAPPERS
    logic [3:0]            lane_stall;
    logic                  drain;
    logic [3:0][15:0][9:0] pixel_offset;
    logic [3:0]            mapped_valid;
    logic [3:0][15:0]      mapped_symbol;
    logic [3:0][4:0]       mapped_slot;
    logic [3:0][5:0]       mapped_fraction;
    logic [3:0][3:0]       mapped_pixel;
    logic [3:0]            mapped_half;
    logic [3:0][15:0]      late_count;
    logic [3:0]            mapper_busy;

    slot_mapper u_slot_mapper0 (
        .clk             (ingress_clk),
        .rst_n           (core_reset_n),
        .head_valid      (head_valid[0]),
        .head_data       (head_data[0]),
        .pop             (pop[0]),
        .lane_stall      (lane_stall[0] | switch_busy),
        .discard         (drain),
        .pixel_offset    (pixel_offset[0]),
        .base_time       (base_time_copy[0]),
        .base_symbol     (base_symbol),
        .recip           (recip),
        .base_valid      (base_valid),
        .prior_valid     (prior_valid),
        .prior_until     (prior_until),
        .prior_base      (prior_base),
        .prior_symbol    (prior_symbol),
        .prior_recip     (prior_recip),
        .mapped_valid    (mapped_valid[0]),
        .mapped_symbol   (mapped_symbol[0]),
        .mapped_slot     (mapped_slot[0]),
        .mapped_fraction (mapped_fraction[0]),
        .mapped_pixel    (mapped_pixel[0]),
        .late_count      (late_count[0]),
        .busy            (mapper_busy[0])
    );

    slot_mapper u_slot_mapper1 (
        .clk             (ingress_clk),
        .rst_n           (core_reset_n),
        .head_valid      (head_valid[1]),
        .head_data       (head_data[1]),
        .pop             (pop[1]),
        .lane_stall      (lane_stall[1] | switch_busy),
        .discard         (drain),
        .pixel_offset    (pixel_offset[1]),
        .base_time       (base_time_copy[1]),
        .base_symbol     (base_symbol),
        .recip           (recip),
        .base_valid      (base_valid),
        .prior_valid     (prior_valid),
        .prior_until     (prior_until),
        .prior_base      (prior_base),
        .prior_symbol    (prior_symbol),
        .prior_recip     (prior_recip),
        .mapped_valid    (mapped_valid[1]),
        .mapped_symbol   (mapped_symbol[1]),
        .mapped_slot     (mapped_slot[1]),
        .mapped_fraction (mapped_fraction[1]),
        .mapped_pixel    (mapped_pixel[1]),
        .late_count      (late_count[1]),
        .busy            (mapper_busy[1])
    );

    slot_mapper u_slot_mapper2 (
        .clk             (ingress_clk),
        .rst_n           (core_reset_n),
        .head_valid      (head_valid[2]),
        .head_data       (head_data[2]),
        .pop             (pop[2]),
        .lane_stall      (lane_stall[2] | switch_busy),
        .discard         (drain),
        .pixel_offset    (pixel_offset[2]),
        .base_time       (base_time_copy[2]),
        .base_symbol     (base_symbol),
        .recip           (recip),
        .base_valid      (base_valid),
        .prior_valid     (prior_valid),
        .prior_until     (prior_until),
        .prior_base      (prior_base),
        .prior_symbol    (prior_symbol),
        .prior_recip     (prior_recip),
        .mapped_valid    (mapped_valid[2]),
        .mapped_symbol   (mapped_symbol[2]),
        .mapped_slot     (mapped_slot[2]),
        .mapped_fraction (mapped_fraction[2]),
        .mapped_pixel    (mapped_pixel[2]),
        .late_count      (late_count[2]),
        .busy            (mapper_busy[2])
    );

    slot_mapper u_slot_mapper3 (
        .clk             (ingress_clk),
        .rst_n           (core_reset_n),
        .head_valid      (head_valid[3]),
        .head_data       (head_data[3]),
        .pop             (pop[3]),
        .lane_stall      (lane_stall[3] | switch_busy),
        .discard         (drain),
        .pixel_offset    (pixel_offset[3]),
        .base_time       (base_time_copy[3]),
        .base_symbol     (base_symbol),
        .recip           (recip),
        .base_valid      (base_valid),
        .prior_valid     (prior_valid),
        .prior_until     (prior_until),
        .prior_base      (prior_base),
        .prior_symbol    (prior_symbol),
        .prior_recip     (prior_recip),
        .mapped_valid    (mapped_valid[3]),
        .mapped_symbol   (mapped_symbol[3]),
        .mapped_slot     (mapped_slot[3]),
        .mapped_fraction (mapped_fraction[3]),
        .mapped_pixel    (mapped_pixel[3]),
        .late_count      (late_count[3]),
        .busy            (mapper_busy[3])
    );

    for (genvar n = 0; n < 4; n++) begin : g_mapped_half
        assign mapped_half[n] = mapped_fraction[n][5];
    end

    // SYMBOL RING AND DETECTOR
    logic [7:0]  window_guard;
    logic        ring_abandon;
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
    logic [15:0] ring_late;
    logic [15:0] ring_overrun;
    logic        ring_writing;
    logic        ring_busy;
    logic        extrinsic_valid;
    logic        extrinsic_stall;
    logic [31:0] extrinsic_data;
    logic [11:0] extrinsic_position;
    logic [1:0]  extrinsic_buffer;
    logic        detector_dropped;
    logic        detector_busy;

    symbol_ring u_symbol_ring (
        .clk                   (ring_clk),
        .rst_n                 (core_reset_n),
        .mapped_valid          (mapped_valid),
        .mapped_symbol         (mapped_symbol),
        .mapped_slot           (mapped_slot),
        .mapped_half           (mapped_half),
        .head_valid            (head_valid),
        .head_coarse           (head_coarse),
        .now                   (now),
        .now_valid             (now_valid),
        .window_guard          (window_guard),
        .base_time             (base_time),
        .base_symbol           (base_symbol),
        .base_position         (base_position),
        .recip                 (recip),
        .base_valid            (base_valid),
        .restart               (ring_restart),
        .prior_valid           (prior_valid),
        .prior_until           (prior_until),
        .prior_base            (prior_base),
        .prior_symbol          (prior_symbol),
        .prior_recip           (prior_recip),
        .abandon               (ring_abandon),
        .stream_valid          (stream_valid),
        .stream_ready          (stream_ready),
        .stream_data           (stream_data),
        .stream_last           (stream_last),
        .stream_buffer         (stream_buffer),
        .detector_read_valid   (detector_read_valid),
        .detector_read_buffer  (detector_read_buffer),
        .detector_read_address (detector_read_address),
        .detector_read_data    (detector_read_data),
        .detector_held         (detector_held),
        .detector_write_buffer (detector_write_buffer),
        .detector_writing      (detector_writing),
        .detector_write_word   (detector_write_word),
        .detector_macro_busy   (detector_macro_busy),
        .rate_low              (rate_low),
        .late_count            (ring_late),
        .overrun_count         (ring_overrun),
        .writing               (ring_writing),
        .busy                  (ring_busy)
    );

    error_detector u_error_detector (
        .clk                   (detector_clk),
        .rst_n                 (core_reset_n),
        .extrinsic_valid       (extrinsic_valid),
        .extrinsic_stall       (extrinsic_stall),
        .extrinsic_data        (extrinsic_data),
        .extrinsic_position    (extrinsic_position),
        .extrinsic_buffer      (extrinsic_buffer),
        .flywheel              (flywheel),
        .detector_read_valid   (detector_read_valid),
        .detector_read_buffer  (detector_read_buffer),
        .detector_read_address (detector_read_address),
        .detector_read_data    (detector_read_data),
        .detector_held         (detector_held),
        .detector_write_buffer (detector_write_buffer),
        .detector_writing      (detector_writing),
        .detector_write_word   (detector_write_word),
        .detector_macro_busy   (detector_macro_busy),
        .error_valid           (error_valid),
        .error_value           (error_value),
        .dropped               (detector_dropped),
        .busy                  (detector_busy)
    );

    // HISTOGRAMS
    logic [3:0]       access_request;
    logic             access_write;
    logic [7:0]       access_address;
    logic [31:0]      access_write_data;
    logic [3:0]       access_accept;
    logic [3:0]       access_done;
    logic [3:0][31:0] access_read_data;
    logic [3:0]       histogram_busy;

    phase_histogram u_phase_histogram0 (
        .clk               (histogram_clk),
        .rst_n             (core_reset_n),
        .mapped_valid      (mapped_valid[0]),
        .mapped_pixel      (mapped_pixel[0]),
        .mapped_fraction   (mapped_fraction[0]),
        .access_request    (access_request[0]),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_accept     (access_accept[0]),
        .access_done       (access_done[0]),
        .access_read_data  (access_read_data[0]),
        .busy              (histogram_busy[0])
    );

    phase_histogram u_phase_histogram1 (
        .clk               (histogram_clk),
        .rst_n             (core_reset_n),
        .mapped_valid      (mapped_valid[1]),
        .mapped_pixel      (mapped_pixel[1]),
        .mapped_fraction   (mapped_fraction[1]),
        .access_request    (access_request[1]),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_accept     (access_accept[1]),
        .access_done       (access_done[1]),
        .access_read_data  (access_read_data[1]),
        .busy              (histogram_busy[1])
    );

    phase_histogram u_phase_histogram2 (
        .clk               (histogram_clk),
        .rst_n             (core_reset_n),
        .mapped_valid      (mapped_valid[2]),
        .mapped_pixel      (mapped_pixel[2]),
        .mapped_fraction   (mapped_fraction[2]),
        .access_request    (access_request[2]),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_accept     (access_accept[2]),
        .access_done       (access_done[2]),
        .access_read_data  (access_read_data[2]),
        .busy              (histogram_busy[2])
    );

    phase_histogram u_phase_histogram3 (
        .clk               (histogram_clk),
        .rst_n             (core_reset_n),
        .mapped_valid      (mapped_valid[3]),
        .mapped_pixel      (mapped_pixel[3]),
        .mapped_fraction   (mapped_fraction[3]),
        .access_request    (access_request[3]),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_accept     (access_accept[3]),
        .access_done       (access_done[3]),
        .access_read_data  (access_read_data[3]),
        .busy              (histogram_busy[3])
    );

    // ACQUISITION BANK
    logic              acquisition_start;
    logic [15:0]       acquisition_dwell;
    logic [15:0]       acquisition_rate_step;
    logic [15:0]       acquisition_bin_ticks;
    logic              apply_enable;
    logic              acquisition_busy;
    logic              acquisition_result_valid;
    logic [3:0]        result_hypothesis;
    logic [5:0]        result_bin;
    logic [16:0]       result_metric;
    logic [19:0][23:0] slot_count;

    acquisition_bank #(
        .HYPOTHESES (HYPOTHESES)
    ) u_acquisition_bank (
        .clk               (acquisition_clk),
        .rst_n             (core_reset_n),
        .mapped_valid      (mapped_valid),
        .mapped_slot       (mapped_slot),
        .mapped_fraction   (mapped_fraction),
        .symbol_advance    (symbol_advance),
        .start             (acquisition_start),
        .dwell             (acquisition_dwell),
        .rate_step         (acquisition_rate_step),
        .apply_enable      (apply_enable),
        .bin_ticks         (acquisition_bin_ticks),
        .busy              (acquisition_busy),
        .result_valid      (acquisition_result_valid),
        .result_hypothesis (result_hypothesis),
        .result_bin        (result_bin),
        .result_metric     (result_metric),
        .slot_count        (slot_count),
        .apply_valid       (apply_valid),
        .apply_offset      (apply_offset)
    );

    // DECODER PORT
    logic        extrinsic_drop;
    logic [15:0] extrinsic_dropped;
    logic [15:0] extrinsic_length_errors;
    logic        decoder_quiet;
    logic        symbol_busy;
    logic        extrinsic_busy;

    decoder_port u_decoder_port (
        .dec_clk             (dec_root_clk),
        .decoder_clk         (decoder_clk),
        .dec_rst_n           (dec_reset_n),
        .dec_core_rst_n      (dec_core_reset_n),
        .dec_symbol_valid    (dec_symbol_valid),
        .dec_symbol_ready    (dec_symbol_ready),
        .dec_symbol_data     (dec_symbol_data),
        .dec_symbol_last     (dec_symbol_last),
        .dec_symbol_tag      (dec_symbol_tag),
        .dec_extrinsic_valid (dec_extrinsic_valid),
        .dec_extrinsic_ready (dec_extrinsic_ready),
        .dec_extrinsic_data  (dec_extrinsic_data),
        .dec_extrinsic_last  (dec_extrinsic_last),
        .dec_extrinsic_tag   (dec_extrinsic_tag),
        .core_clk            (core_clk),
        .symbol_clk          (ring_clk),
        .extrinsic_clk       (detector_clk),
        .count_clk           (registers_clk),
        .core_rst_n          (core_reset_n),
        .stream_valid        (stream_valid),
        .stream_ready        (stream_ready),
        .stream_data         (stream_data),
        .stream_last         (stream_last),
        .stream_buffer       (stream_buffer),
        .extrinsic_valid     (extrinsic_valid),
        .extrinsic_stall     (extrinsic_stall),
        .extrinsic_data      (extrinsic_data),
        .extrinsic_position  (extrinsic_position),
        .extrinsic_buffer    (extrinsic_buffer),
        .extrinsic_drop      (extrinsic_drop),
        .stream_closed       (dropout_active),
        .detector_dropped    (detector_dropped),
        .dropped_count       (extrinsic_dropped),
        .length_error_count  (extrinsic_length_errors),
        .decoder_quiet       (decoder_quiet),
        .symbol_core_busy    (symbol_busy),
        .extrinsic_core_busy (extrinsic_busy)
    );

    decoder_gate_control u_decoder_gate_control (
        .clk                 (dec_root_clk),
        .rst_n               (dec_reset_n),
        .decoder_quiet       (decoder_quiet),
        .decoder_gate_enable (decoder_gate_enable)
    );

    // REGISTER PORT
    logic        core_ready;
    logic        request_toggle;
    logic [10:0] request_address;
    logic        request_write;
    logic [31:0] request_write_data;
    logic        acknowledge_toggle;
    logic [31:0] acknowledge_data;
    logic        dropout;
    logic        dropout_active;
    logic [3:0]  access_pending;
    logic        register_access;
    logic        registers_ready;

    ahb_slave u_ahb_slave (
        .hclk               (hclk_root_clk),
        .hresetn            (hresetn),
        .rst_n              (hclk_reset_n),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans_transfer    (htrans[1]),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hready),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .hrdata             (hrdata),
        .divided_hi         (divided_hi),
        .divided_lo         (divided_lo),
        .enable_hi          (clock_enable_hi),
        .enable_lo          (clock_enable_lo),
        .rate_select        (rate_select),
        .grid_low           (grid_low),
        .core_rst_n         (core_rst_n),
        .core_reset_n       (core_reset_n),
        .core_ready         (core_ready),
        .request_toggle     (request_toggle),
        .request_address    (request_address),
        .request_write      (request_write),
        .request_write_data (request_write_data),
        .acknowledge_toggle (acknowledge_toggle),
        .acknowledge_data   (acknowledge_data)
    );

    register_file u_register_file (
        .clk                      (core_clk),
        .storage_clk              (registers_clk),
        .rst_n                    (core_reset_n),
        .request_toggle           (request_toggle),
        .request_address          (request_address),
        .request_write            (request_write),
        .request_write_data       (request_write_data),
        .acknowledge_toggle       (acknowledge_toggle),
        .acknowledge_data         (acknowledge_data),
        .core_ready               (core_ready),
        .dropout                  (dropout),
        .loop_enable              (loop_enable),
        .apply_enable             (apply_enable),
        .acquisition_start        (acquisition_start),
        .acquisition_dwell        (acquisition_dwell),
        .acquisition_rate_step    (acquisition_rate_step),
        .acquisition_bin_ticks    (acquisition_bin_ticks),
        .period_hi                (period_hi),
        .period_lo                (period_lo),
        .recip_hi                 (recip_hi),
        .recip_lo                 (recip_lo),
        .core_ticks_hi            (core_ticks_hi),
        .core_ticks_lo            (core_ticks_lo),
        .adjust_valid             (adjust_valid),
        .adjust_value             (adjust_value),
        .slip_valid               (slip_valid),
        .slip_value               (slip_value),
        .phase_shift              (phase_shift),
        .period_shift             (period_shift),
        .window_guard             (window_guard),
        .pixel_offset             (pixel_offset),
        .lane_stall               (lane_stall),
        .nco_capture              (nco_capture),
        .dropout_active           (dropout_active),
        .acquisition_busy         (acquisition_busy),
        .acquisition_result_valid (acquisition_result_valid),
        .now_valid                (now_valid),
        .ring_writing             (ring_writing),
        .result_hypothesis        (result_hypothesis),
        .result_bin               (result_bin),
        .result_metric            (result_metric),
        .capture_time             (capture_time),
        .capture_symbol           (capture_symbol),
        .capture_position         (capture_position),
        .nco_period               (nco_period),
        .late_count               (late_count),
        .ring_late                (ring_late),
        .ring_overrun             (ring_overrun),
        .extrinsic_dropped        (extrinsic_dropped),
        .extrinsic_length_errors  (extrinsic_length_errors),
        .discard_count            (discard_count),
        .slot_count               (slot_count),
        .access_request           (access_request),
        .access_write             (access_write),
        .access_address           (access_address),
        .access_write_data        (access_write_data),
        .access_accept            (access_accept),
        .access_done              (access_done),
        .access_read_data         (access_read_data),
        .access_pending           (access_pending),
        .branch_enable            ({acquisition_gate_enable, histogram_gate_enable, ring_gate_enable, ingress_gate_enable}),
        .register_access          (register_access),
        .registers_ready          (registers_ready)
    );

    // BRANCH CONTROL
    branch_control u_branch_control (
        .clk                     (core_clk),
        .rst_n                   (core_reset_n),
        .dropout_request         (dropout),
        .discard_acknowledge     (discard_acknowledge),
        .fifo_empty              (fifo_empty),
        .mapper_busy             (mapper_busy),
        .histogram_busy          (histogram_busy),
        .detector_busy           (detector_busy),
        .ring_busy               (ring_busy),
        .discard_request         (discard_request),
        .drain                   (drain),
        .ring_abandon            (ring_abandon),
        .extrinsic_drop          (extrinsic_drop),
        .dropout_active          (dropout_active),
        .acquisition_busy        (acquisition_busy),
        .access_pending          (access_pending),
        .ingress_busy            (ingress_busy),
        .symbol_busy             (symbol_busy),
        .extrinsic_busy          (extrinsic_busy),
        .loop_busy               (loop_busy),
        .flywheel                (flywheel),
        .register_access         (register_access),
        .core_ready              (core_ready),
        .ingress_gate_enable     (ingress_gate_enable),
        .ring_gate_enable        (ring_gate_enable),
        .ring_restart            (ring_restart),
        .histogram_gate_enable   (histogram_gate_enable),
        .acquisition_gate_enable (acquisition_gate_enable),
        .detector_gate_enable    (detector_gate_enable),
        .loop_gate_enable        (loop_gate_enable),
        .registers_gate_enable   (registers_gate_enable),
        .registers_ready         (registers_ready),
        .clock_on_lo             (clock_enable_lo),
        .grid_low                (grid_low),
        .rate_low                (rate_low)
    );

    // SCAN
    scan_output u_scan_output (
        .scan_mode (scan_mode),
        .scan_out  (scan_out)
    );

endmodule
