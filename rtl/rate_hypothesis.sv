// One rate hypothesis: 64 phase bins of saturating counters and its stage of the peak search.
module rate_hypothesis #(
    parameter int HYPOTHESES = 12,
    parameter int INDEX = 0
) (
    input  logic            clk,
    input  logic            rst_n,

    // EVENT BROADCAST
    input  logic [3:0]      event_valid,
    input  logic [3:0][5:0] event_fraction,
    input  logic [15:0]     step_sum,            // ACQ_RATE_STEP times symbol advances
    input  logic            clear,

    // SEARCH CHAIN
    input  logic [5:0]      scan_address_in,
    output logic [5:0]      scan_address_out,
    input  logic [16:0]     best_metric_in,
    input  logic [3:0]      best_hypothesis_in,
    output logic [16:0]     best_metric_out,
    output logic [3:0]      best_hypothesis_out
);

    localparam logic [15:0] DRIFT_FACTOR = 16'(INDEX - HYPOTHESES / 2);
    localparam logic [3:0] HYPOTHESIS = 4'(INDEX);

    logic [5:0]       phase;                // a_h[15:10]
    logic [3:0]       hit_valid;
    logic [3:0][5:0]  hit_bin;
    logic             clear_counts;
    logic [2:0]       hits [64];
    logic [16:0]      sum [64];
    logic [15:0]      count [64];
    logic [15:0]      next_count [64];
    logic [5:0]       scan_address;
    logic [15:0]      scan_value;
    logic [15:0]      scan_previous;
    logic [16:0]      metric;

    // PHASE
    // The tile's phase is its drift step times the number of advances, which equals its factor
    // times the bank's sum of rate steps, so no accumulator is kept per tile. Only the top six
    // bits are needed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 6'd0;
        end else begin
            phase <= 6'((step_sum * DRIFT_FACTOR) >> 10);
        end
    end

    // TILE REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_valid <= 4'd0;
            hit_bin <= '0;
            clear_counts <= 1'b0;
        end else begin
            hit_valid <= event_valid;
            for (int e = 0; e < 4; e++) begin
                hit_bin[e] <= event_fraction[e] - phase;
            end
            clear_counts <= clear;
        end
    end

    // BIN COUNTERS
    always_comb begin
        for (int b = 0; b < 64; b++) begin
            hits[b] = 3'd0;
            for (int e = 0; e < 4; e++) begin
                hits[b] = hits[b] + 3'(hit_valid[e] && (hit_bin[e] == 6'(b)));
            end
            sum[b] = {1'b0, count[b]} + {14'd0, hits[b]};
            if (clear_counts) begin
                next_count[b] = 16'd0;
            end else if (sum[b][16]) begin
                next_count[b] = 16'hffff;
            end else begin
                next_count[b] = sum[b][15:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 64; b++) begin
                count[b] <= 16'd0;
            end
        end else begin
            for (int b = 0; b < 64; b++) begin
                count[b] <= next_count[b];
            end
        end
    end

    // SCAN
    // Tiles pass the scan address along, one cycle apart, so that tile h offers the metric of a bin
    // in the cycle in which the best of tiles 0 to h-1 for that bin arrives.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_address <= 6'd0;
            scan_value <= 16'd0;
            scan_previous <= 16'd0;
            metric <= 17'd0;
        end else begin
            scan_address <= scan_address_in;
            scan_value <= count[scan_address];
            scan_previous <= scan_value;
            metric <= {1'b0, scan_value} + {1'b0, scan_previous};
        end
    end

    assign scan_address_out = scan_address;

    // SEARCH CHAIN
    // A tie keeps the incoming best, which comes from a lower tile.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_metric_out <= 17'd0;
            best_hypothesis_out <= 4'd0;
        end else if (metric > best_metric_in) begin
            best_metric_out <= metric;
            best_hypothesis_out <= HYPOTHESIS;
        end else begin
            best_metric_out <= best_metric_in;
            best_hypothesis_out <= best_hypothesis_in;
        end
    end

endmodule
