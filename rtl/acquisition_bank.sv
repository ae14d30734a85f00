// Doppler-rate hypothesis bank with dwell control, peak search and slot counters.
module acquisition_bank #(
    parameter int HYPOTHESES = 12
) (
    input  logic              clk,
    input  logic              rst_n,

    // MAPPED EVENTS
    input  logic [3:0]        mapped_valid,
    input  logic [3:0][4:0]   mapped_slot,
    input  logic [3:0][5:0]   mapped_fraction,
    input  logic              symbol_advance,

    // CONTROL
    input  logic              start,              // ACQ_START pulse
    input  logic [15:0]       dwell,              // ACQ_DWELL
    input  logic [15:0]       rate_step,          // ACQ_RATE_STEP
    input  logic              apply_enable,       // CONTROL bit 2
    input  logic [15:0]       bin_ticks,          // ACQ_BIN_TICKS

    // STATUS AND RESULT
    output logic              busy,
    output logic              result_valid,
    output logic [3:0]        result_hypothesis,
    output logic [5:0]        result_bin,
    output logic [16:0]       result_metric,
    output logic [19:0][23:0] slot_count,

    // PHASE STEP TO THE NCO
    output logic              apply_valid,
    output logic [31:0]       apply_offset        // 2^-16 ticks, never negative
);

    // Search timing, in steps from the end of the dwell. The scan address leaves the bank one step
    // after the step that names it, and a tile takes four cycles from scan address to best output,
    // with the next tile one cycle behind. The best of bin b needs the read of bin b + 1, so it
    // leaves the last tile at step b + HYPOTHESES + 5. Tile 0 reads bin 0 at step 2, the first
    // cycle in which the last event of the dwell has reached its counter.
    localparam logic [6:0] FIRST_STEP = 7'(HYPOTHESES + 5);
    localparam logic [6:0] LAST_STEP = FIRST_STEP + 7'd63;
    localparam logic [6:0] RESULT_STEP = LAST_STEP + 7'd1;
    localparam logic [6:0] APPLY_STEP = RESULT_STEP + 7'd6;

    // DWELL CONTROL
    logic        dwelling;
    logic [15:0] dwell_remaining;
    logic [15:0] step;
    logic [15:0] step_sum;
    logic        clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwelling <= 1'b0;
            dwell_remaining <= 16'd0;
            step <= 16'd0;
            step_sum <= 16'd0;
            clear <= 1'b0;
        end else begin
            clear <= start;
            if (start) begin
                dwelling <= (dwell != 16'd0);
                dwell_remaining <= dwell;
                step <= rate_step;
                step_sum <= 16'd0;
            end else if (dwelling && symbol_advance) begin
                dwell_remaining <= dwell_remaining - 16'd1;
                step_sum <= step_sum + step;
                if (dwell_remaining == 16'd1) begin
                    dwelling <= 1'b0;
                end
            end
        end
    end

    // SEARCH CONTROL
    logic       searching;
    logic [6:0] search_step;
    logic [5:0] scan_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            searching <= 1'b0;
            search_step <= 7'd0;
            scan_address <= 6'd0;
        end else begin
            scan_address <= search_step[5:0];
            if (start) begin
                busy <= 1'b1;
                searching <= (dwell == 16'd0);
                search_step <= 7'd0;
            end else if (dwelling && symbol_advance && (dwell_remaining == 16'd1)) begin
                searching <= 1'b1;
                search_step <= 7'd0;
            end else if (searching && (search_step == APPLY_STEP)) begin
                busy <= 1'b0;
                searching <= 1'b0;
            end else if (searching) begin
                search_step <= search_step + 7'd1;
            end
        end
    end

    // ENTRY REGISTER
    logic [3:0]      entry_valid;
    logic [3:0][4:0] entry_slot;
    logic [3:0][5:0] entry_fraction;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 4'd0;
            entry_slot <= '0;
            entry_fraction <= '0;
        end else begin
            entry_valid <= mapped_valid & {4{dwelling}};
            entry_slot <= mapped_slot;
            entry_fraction <= mapped_fraction;
        end
    end

    // HYPOTHESIS TILES
    logic [5:0]  scan_chain [HYPOTHESES];
    logic [16:0] metric_chain [HYPOTHESES + 1];
    logic [3:0]  hypothesis_chain [HYPOTHESES + 1];
    logic [5:0]  unused_scan_address;

    assign scan_chain[0] = scan_address;
    assign metric_chain[0] = 17'd0;
    assign hypothesis_chain[0] = 4'd0;

    for (genvar h = 0; h < HYPOTHESES; h++) begin : u_hypothesis
        logic [5:0] scan_address_out;

        rate_hypothesis #(
            .HYPOTHESES (HYPOTHESES),
            .INDEX      (h)
        ) u_tile (
            .clk                 (clk),
            .rst_n               (rst_n),
            .event_valid         (entry_valid),
            .event_fraction      (entry_fraction),
            .step_sum            (step_sum),
            .clear               (clear),
            .scan_address_in     (scan_chain[h]),
            .scan_address_out    (scan_address_out),
            .best_metric_in      (metric_chain[h]),
            .best_hypothesis_in  (hypothesis_chain[h]),
            .best_metric_out     (metric_chain[h + 1]),
            .best_hypothesis_out (hypothesis_chain[h + 1])
        );

        if (h < HYPOTHESES - 1) begin : g_pass
            assign scan_chain[h + 1] = scan_address_out;
        end else begin : g_last
            assign unused_scan_address = scan_address_out;
        end
    end

    // RUNNING MAXIMUM
    // Bins arrive in rising order, so an equal metric replaces the best only from a lower tile.
    logic [16:0] best_metric;
    logic [3:0]  best_hypothesis;
    logic [5:0]  best_bin;
    logic [16:0] chain_metric;
    logic [3:0]  chain_hypothesis;
    logic        chain_first;
    logic        chain_better;

    assign chain_metric = metric_chain[HYPOTHESES];
    assign chain_hypothesis = hypothesis_chain[HYPOTHESES];
    assign chain_first = (search_step == FIRST_STEP);
    assign chain_better = (chain_metric > best_metric) || ((chain_metric == best_metric) && (chain_hypothesis < best_hypothesis));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_metric <= 17'd0;
            best_hypothesis <= 4'd0;
            best_bin <= 6'd0;
        end else if (searching && (search_step >= FIRST_STEP) && (search_step <= LAST_STEP) && (chain_first || chain_better)) begin
            best_metric <= chain_metric;
            best_hypothesis <= chain_hypothesis;
            best_bin <= 6'(search_step - FIRST_STEP);
        end
    end

    // RESULT AND PHASE STEP
    // The bin times ACQ_BIN_TICKS is formed by shift and add, one bin bit a cycle, in the register
    // that drives apply_offset.
    logic [21:0] product;
    logic [16:0] product_sum;
    logic        multiplying;

    assign multiplying = searching && (search_step > RESULT_STEP) && (search_step <= APPLY_STEP);
    assign product_sum = {1'b0, product[21:6]} + {1'b0, bin_ticks & {16{product[0]}}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_metric <= 17'd0;
            result_hypothesis <= 4'd0;
            result_bin <= 6'd0;
            product <= 22'd0;
        end else if (searching && (search_step == RESULT_STEP)) begin
            result_metric <= best_metric;
            result_hypothesis <= best_hypothesis;
            result_bin <= best_bin;
            product <= {16'd0, best_bin};
        end else if (multiplying) begin
            product <= {product_sum, product[5:1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            apply_valid <= 1'b0;
            if (start) begin
                result_valid <= 1'b0;
            end else if (searching && (search_step == APPLY_STEP)) begin
                result_valid <= 1'b1;
                apply_valid <= apply_enable;
            end
        end
    end

    assign apply_offset = {2'd0, product, 8'd0};

    // SLOT COUNTERS
    logic [2:0]  entry_hits [20];
    logic [2:0]  slot_hits [20];
    logic        slot_clear;
    logic [24:0] slot_sum [20];

    always_comb begin
        for (int j = 0; j < 20; j++) begin
            entry_hits[j] = 3'd0;
            for (int e = 0; e < 4; e++) begin
                entry_hits[j] = entry_hits[j] + 3'(entry_valid[e] && (entry_slot[e] == 5'(j)));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_clear <= 1'b0;
            for (int j = 0; j < 20; j++) begin
                slot_hits[j] <= 3'd0;
            end
        end else begin
            slot_clear <= clear;
            for (int j = 0; j < 20; j++) begin
                slot_hits[j] <= entry_hits[j];
            end
        end
    end

    always_comb begin
        for (int j = 0; j < 20; j++) begin
            slot_sum[j] = {1'b0, slot_count[j]} + {22'd0, slot_hits[j]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= '0;
        end else begin
            for (int j = 0; j < 20; j++) begin
                if (slot_clear) begin
                    slot_count[j] <= 24'd0;
                end else if (slot_sum[j][24]) begin
                    slot_count[j] <= 24'hffffff;
                end else begin
                    slot_count[j] <= slot_sum[j][23:0];
                end
            end
        end
    end

endmodule
