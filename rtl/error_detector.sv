// Timing error from decoder extrinsics weighting the early and late codes of each symbol.
module error_detector (
    input  logic        clk,
    input  logic        rst_n,

    // EXTRINSICS
    input  logic        extrinsic_valid,
    output logic        extrinsic_stall,      // the word waits a cycle, its SRAM was just read
    input  logic [31:0] extrinsic_data,
    input  logic [11:0] extrinsic_position,
    input  logic [1:0]  extrinsic_buffer,
    input  logic        flywheel,

    // RING
    output logic        detector_read_valid,
    output logic [1:0]  detector_read_buffer,
    output logic [10:0] detector_read_address,
    input  logic [63:0] detector_read_data,
    input  logic [2:0]  detector_held,
    input  logic [1:0]  detector_write_buffer,
    input  logic        detector_writing,
    input  logic [10:0] detector_write_word,
    input  logic [1:0]  detector_macro_busy,

    // ERROR
    output logic        error_valid,
    output logic [15:0] error_value,          // signed, 1/256 slot
    output logic        dropped,              // word for a buffer not held
    output logic        busy
);

    localparam int SLOTS = 16;
    localparam logic [1:0] CODE_EARLY = 2'd1;
    localparam logic [1:0] CODE_LATE = 2'd2;

    logic               word_held;
    logic               word_overwritten;     // the writer has reached the word in a buffer still read
    logic               macro_busy;
    logic               word_used;
    logic               word_kept;            // same word as the last read, whose data the ring holds
    logic               read_kept;            // the last read's buffer is still held
    logic               read_next;
    logic               read_held;
    logic               wait_held;

    // Stages 1 to 5 follow the ring read. The LLRs wait beside it.
    logic               request_valid;
    logic [31:0]        request_llr;
    logic               request_half;
    logic               read_valid;
    logic [31:0]        read_llr;
    logic               read_half;
    logic [1:0]         read_buffer;
    logic               capture_valid;
    logic [31:0]        capture_llr;
    logic               capture_half;
    logic [1:0]         capture_buffer;
    logic               data_valid;
    logic [31:0]        data_llr;
    logic               data_half;
    logic [1:0]         data_buffer;
    logic               mux_valid;
    logic [31:0]        mux_llr;
    logic               mux_half;

    logic signed [7:0]  llr [4];
    logic signed [9:0]  low_sum [4];           // bits 1:0 of the slot
    logic signed [9:0]  high_sum [4];          // bits 3:2 of the slot
    logic [31:0]        codes;

    logic               metric_valid;
    logic signed [10:0] metric [SLOTS];
    logic [3:0]         best_slot;
    logic [31:0]        metric_codes;

    logic               maximum_valid;
    logic signed [10:0] maximum;
    logic signed [10:0] maximum_metric [SLOTS];
    logic [31:0]        maximum_codes;

    logic               weight_valid;
    logic [3:0]         weight_shift [SLOTS];  // w = 128 >> shift, 0 at 8
    logic [31:0]        weight_codes;
    logic [7:0]         weight [SLOTS];

    logic               partial_valid;
    logic [9:0]         early_partial [4];
    logic [9:0]         late_partial [4];
    logic [9:0]         total_partial [4];

    logic               sum_valid;
    logic [11:0]        early_sum;
    logic [11:0]        late_sum;
    logic [11:0]        total_sum;

    logic [7:0]         unused_total_bits;
    logic [10:0]        distance [SLOTS];
    logic [3:0]         unused_distance_bits [SLOTS];
    logic signed [12:0] difference;
    logic signed [15:0] normalized;

    // EXTRINSIC AND RING ADDRESS (1)
    // The ring holds the last word read, so the second symbol of a word reads nothing while its
    // buffer stays held. A word whose SRAM was read in the cycle before, or whose SRAM the writer
    // uses around the read, waits a cycle, so that the SRAM keeps its idle cycle.
    assign word_overwritten = detector_writing & (detector_write_buffer == extrinsic_buffer)
                            & (extrinsic_position[11:1] <= detector_write_word);
    assign macro_busy = (detector_write_buffer == extrinsic_buffer) & detector_macro_busy[extrinsic_position[1]];
    assign word_held = |(detector_held & (3'b001 << extrinsic_buffer)) & ~word_overwritten;
    assign word_used = extrinsic_valid & ~flywheel & word_held;
    assign word_kept = read_kept & (detector_read_buffer == extrinsic_buffer)
                     & (detector_read_address == extrinsic_position[11:1]);
    assign extrinsic_stall = word_used & ~word_kept
                           & ((detector_read_valid & (detector_read_buffer == extrinsic_buffer)
                               & (detector_read_address[0] == extrinsic_position[1]))
                              | macro_busy);
    assign read_next = word_used & ~word_kept & ~extrinsic_stall;
    assign read_held = |(detector_held & (3'b001 << detector_read_buffer));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_llr <= 32'd0;
            request_half <= 1'b0;
            read_kept <= 1'b0;
            detector_read_valid <= 1'b0;
            detector_read_buffer <= 2'd0;
            detector_read_address <= 11'd0;
            dropped <= 1'b0;
        end else begin
            request_valid <= word_used & ~extrinsic_stall;
            request_llr <= extrinsic_data;
            request_half <= extrinsic_position[0];
            read_kept <= read_next | (read_kept & read_held);
            detector_read_valid <= read_next;
            if (read_next) begin
                detector_read_buffer <= extrinsic_buffer;
                detector_read_address <= extrinsic_position[11:1];
            end
            dropped <= extrinsic_valid & ~flywheel & ~word_held;
        end
    end

    // SRAM READ (2, 3), DATA REGISTER (4), BUFFER MUX (5)
    // A buffer taken back by the ring writer while its word is read gives no error.
    assign wait_held = |(detector_held & (3'b001 << data_buffer));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_llr <= 32'd0;
            read_half <= 1'b0;
            read_buffer <= 2'd0;
            capture_valid <= 1'b0;
            capture_llr <= 32'd0;
            capture_half <= 1'b0;
            capture_buffer <= 2'd0;
            data_valid <= 1'b0;
            data_llr <= 32'd0;
            data_half <= 1'b0;
            data_buffer <= 2'd0;
            mux_valid <= 1'b0;
            mux_llr <= 32'd0;
            mux_half <= 1'b0;
        end else begin
            read_valid <= request_valid;
            read_llr <= request_llr;
            read_half <= request_half;
            read_buffer <= detector_read_buffer;
            capture_valid <= read_valid;
            capture_llr <= read_llr;
            capture_half <= read_half;
            capture_buffer <= read_buffer;
            data_valid <= capture_valid;
            data_llr <= capture_llr;
            data_half <= capture_half;
            data_buffer <= capture_buffer;
            mux_valid <= data_valid & wait_held;
            mux_llr <= data_llr;
            mux_half <= data_half;
        end
    end

    // SLOT METRICS (6)
    // Each metric is the sum of a pair from bits 1:0 and a pair from bits 3:2 of the slot.
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            llr[b] = mux_llr[8*b +: 8];
        end
        low_sum[0] = 10'sd0;
        low_sum[1] = 10'(llr[0]);
        low_sum[2] = 10'(llr[1]);
        low_sum[3] = 10'(llr[0]) + 10'(llr[1]);
        high_sum[0] = 10'sd0;
        high_sum[1] = 10'(llr[2]);
        high_sum[2] = 10'(llr[3]);
        high_sum[3] = 10'(llr[2]) + 10'(llr[3]);
    end

    assign codes = mux_half ? detector_read_data[63:32] : detector_read_data[31:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric <= '{default: '0};
            best_slot <= 4'd0;
            metric_codes <= 32'd0;
        end else begin
            metric_valid <= mux_valid;
            for (int j = 0; j < SLOTS; j++) begin
                metric[j] <= 11'(low_sum[j % 4]) + 11'(high_sum[j / 4]);
            end
            for (int b = 0; b < 4; b++) begin
                best_slot[b] <= llr[b] > 8'sd0;
            end
            metric_codes <= codes;
        end
    end

    // MAXIMUM (7)
    // The largest metric is that of the slot whose bits follow the LLR signs.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            maximum_valid <= 1'b0;
            maximum <= 11'sd0;
            maximum_metric <= '{default: '0};
            maximum_codes <= 32'd0;
        end else begin
            maximum_valid <= metric_valid;
            maximum <= metric[best_slot];
            maximum_metric <= metric;
            maximum_codes <= metric_codes;
        end
    end

    // WEIGHTS (8)
    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            distance[j] = maximum - maximum_metric[j];
            unused_distance_bits[j] = distance[j][3:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weight_valid <= 1'b0;
            weight_shift <= '{default: '0};
            weight_codes <= 32'd0;
        end else begin
            weight_valid <= maximum_valid;
            for (int j = 0; j < SLOTS; j++) begin
                weight_shift[j] <= weight_step(distance[j][10:4]);
            end
            weight_codes <= maximum_codes;
        end
    end

    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            weight[j] = weight_shift[j][3] ? 8'd0 : 8'd128 >> weight_shift[j][2:0];
        end
    end

    // WEIGHTED SUMS (9, 10)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            early_partial <= '{default: '0};
            late_partial <= '{default: '0};
            total_partial <= '{default: '0};
        end else begin
            partial_valid <= weight_valid;
            for (int g = 0; g < 4; g++) begin
                early_partial[g] <= group_sum(weight[4*g], weight[4*g+1], weight[4*g+2], weight[4*g+3],
                                              code_match(weight_codes[8*g +: 8], CODE_EARLY));
                late_partial[g] <= group_sum(weight[4*g], weight[4*g+1], weight[4*g+2], weight[4*g+3],
                                             code_match(weight_codes[8*g +: 8], CODE_LATE));
                total_partial[g] <= group_sum(weight[4*g], weight[4*g+1], weight[4*g+2], weight[4*g+3], 4'hf);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            early_sum <= 12'd0;
            late_sum <= 12'd0;
            total_sum <= 12'd0;
        end else begin
            sum_valid <= partial_valid;
            early_sum <= four_sum(early_partial[0], early_partial[1], early_partial[2], early_partial[3]);
            late_sum <= four_sum(late_partial[0], late_partial[1], late_partial[2], late_partial[3]);
            total_sum <= four_sum(total_partial[0], total_partial[1], total_partial[2], total_partial[3]);
        end
    end

    // NORMALIZATION (11)
    // The total weight lies between 128 and 2048, so the shift by floor(log2) of it is one of five.
    assign difference = $signed({1'b0, late_sum}) - $signed({1'b0, early_sum});
    assign unused_total_bits = total_sum[7:0];

    always_comb begin
        if (total_sum[11]) begin
            normalized = 16'(difference) >>> 3;
        end else if (total_sum[10]) begin
            normalized = 16'(difference) >>> 2;
        end else if (total_sum[9]) begin
            normalized = 16'(difference) >>> 1;
        end else if (total_sum[8]) begin
            normalized = 16'(difference);
        end else begin
            normalized = 16'(difference) <<< 1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
            error_value <= 16'd0;
        end else begin
            error_valid <= sum_valid;
            error_value <= normalized;
        end
    end

    assign busy = request_valid | read_valid | capture_valid | data_valid | mux_valid | metric_valid
                | maximum_valid | weight_valid | partial_valid | sum_valid | error_valid;

    // d = M - m lies between 0 and 512, so q = d >> 4 is 8 or more when any of bits 10:7 is set.
    function automatic logic [3:0] weight_step(input logic [6:0] quotient);
        if (quotient[6:3] != 4'd0) begin
            return 4'd8;
        end
        return {1'b0, quotient[2:0]};
    endfunction

    function automatic logic [11:0] four_sum(input logic [9:0] a, input logic [9:0] b, input logic [9:0] c,
                                             input logic [9:0] d);
        return 12'(a) + 12'(b) + 12'(c) + 12'(d);
    endfunction

    function automatic logic [3:0] code_match(input logic [7:0] group_codes, input logic [1:0] code);
        for (int i = 0; i < 4; i++) begin
            code_match[i] = group_codes[2*i +: 2] == code;
        end
    endfunction

    function automatic logic [9:0] group_sum(input logic [7:0] w0, input logic [7:0] w1, input logic [7:0] w2,
                                             input logic [7:0] w3, input logic [3:0] mask);
        return (mask[0] ? 10'(w0) : 10'd0) + (mask[1] ? 10'(w1) : 10'd0)
             + (mask[2] ? 10'(w2) : 10'd0) + (mask[3] ? 10'(w3) : 10'd0);
    endfunction

endmodule
