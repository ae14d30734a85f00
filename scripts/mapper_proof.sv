module mapper_proof #(
    parameter bit SYMBOL_WITH_VALID = 1        // 0: mapped_symbol compared at every step
) (
    input  logic             rst_n,
    input  logic             head_valid,
    input  logic [31:0]      head_data,
    input  logic             lane_stall,
    input  logic             discard,
    input  logic [159:0]     pixel_offset,
    input  logic [27:0]      base_time,
    input  logic [15:0]      base_symbol,
    input  logic [17:0]      recip,
    input  logic             base_valid,
    input  logic             prior_valid,
    input  logic [27:0]      prior_until,
    input  logic [27:0]      prior_base,
    input  logic [15:0]      prior_symbol,
    input  logic [17:0]      prior_recip
);

    // FREE-RUNNING CLOCK
    // Each solver step is half a period, so the reset and the other inputs may change on either
    // phase, and a reset may be asserted and released between two rising edges.
    reg clk = 1'b0;

    always @($global_clock)
        clk <= !clk;

    // BOTH VERSIONS
               wire        reference_pop,             candidate_pop;
    (* keep *) wire        reference_mapped_valid,    candidate_mapped_valid;     // shown in a counterexample
    (* keep *) wire [15:0] reference_mapped_symbol,   candidate_mapped_symbol;
               wire [4:0]  reference_mapped_slot,     candidate_mapped_slot;
               wire [5:0]  reference_mapped_fraction, candidate_mapped_fraction;
               wire [3:0]  reference_mapped_pixel,    candidate_mapped_pixel;
               wire [15:0] reference_late_count,      candidate_late_count;
               wire        reference_busy,            candidate_busy;

    mapper_reference u_reference (
        .clk (clk), .rst_n (rst_n), .head_valid (head_valid), .head_data (head_data),
        .pop (reference_pop), .lane_stall (lane_stall), .discard (discard), .pixel_offset (pixel_offset),
        .base_time (base_time), .base_symbol (base_symbol), .recip (recip), .base_valid (base_valid),
        .prior_valid (prior_valid), .prior_until (prior_until), .prior_base (prior_base),
        .prior_symbol (prior_symbol), .prior_recip (prior_recip),
        .mapped_valid (reference_mapped_valid), .mapped_symbol (reference_mapped_symbol),
        .mapped_slot (reference_mapped_slot), .mapped_fraction (reference_mapped_fraction),
        .mapped_pixel (reference_mapped_pixel), .late_count (reference_late_count), .busy (reference_busy)
    );

    mapper_candidate u_candidate (
        .clk (clk), .rst_n (rst_n), .head_valid (head_valid), .head_data (head_data),
        .pop (candidate_pop), .lane_stall (lane_stall), .discard (discard), .pixel_offset (pixel_offset),
        .base_time (base_time), .base_symbol (base_symbol), .recip (recip), .base_valid (base_valid),
        .prior_valid (prior_valid), .prior_until (prior_until), .prior_base (prior_base),
        .prior_symbol (prior_symbol), .prior_recip (prior_recip),
        .mapped_valid (candidate_mapped_valid), .mapped_symbol (candidate_mapped_symbol),
        .mapped_slot (candidate_mapped_slot), .mapped_fraction (candidate_mapped_fraction),
        .mapped_pixel (candidate_mapped_pixel), .late_count (candidate_late_count), .busy (candidate_busy)
    );

    // OUTPUTS EQUAL
    always @* begin
        assert (reference_pop == candidate_pop);
        assert (reference_mapped_valid == candidate_mapped_valid);
        assert (reference_mapped_slot == candidate_mapped_slot);
        assert (reference_mapped_fraction == candidate_mapped_fraction);
        assert (reference_mapped_pixel == candidate_mapped_pixel);
        assert (reference_late_count == candidate_late_count);
        assert (reference_busy == candidate_busy);
        if (reference_mapped_valid || !SYMBOL_WITH_VALID)
            assert (reference_mapped_symbol == candidate_mapped_symbol);
    end

endmodule
