// TDC time count on tdc_clk, kept abreast of the freshest accepted event, and its Gray crossing to the core.
module tdc_time (
    input  logic            tdc_clk,
    input  logic            tdc_rst_n,
    input  logic [3:0]      offered,           // tdc_valid and tdc_ready at the port
    input  logic [3:0][17:0] offered_coarse,
    input  logic [3:0]      accepted,

    input  logic            core_clk,          // always-on branch
    input  logic            core_rst_n,
    output logic [17:0]     now,
    output logic            now_valid,
    output logic [15:0]     now_cycles         // tdc_clk cycles, for the core period
);

    localparam logic [3:0] SETTLE_CYCLES = 4'd8;

    function automatic logic [17:0] to_gray(input logic [17:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [17:0] from_gray(input logic [17:0] value);
        logic [17:0] result;
        result[17] = value[17];
        for (int i = 16; i >= 0; i--) begin
            result[i] = result[i + 1] ^ value[i];
        end
        from_gray = result;
    endfunction

    logic        loaded;
    logic        settled;
    logic [3:0]  settle_count;
    logic        time_valid;
    logic [17:0] count;
    logic [17:0] next_count;
    logic [17:0] first_coarse;
    logic [17:0] reference;
    logic [7:0]  owed;
    logic [7:0]  wanted;
    logic [7:0]  step;
    logic [17:0] count_gray;
    logic        pointer_rst_n;

    // PORT COARSE TIMES
    // The coarse times are taken at the port by registers of their own, because the lanes' data
    // registers stop in a dropout while the count must still load and follow. The lowest lane
    // gives the first load's reference when several lanes take their first event in one cycle.
    logic [17:0]       port_coarse;
    logic [3:0][17:0]  lane_coarse;

    always_comb begin
        port_coarse = offered_coarse[3];
        for (int n = 2; n >= 0; n--) begin
            if (offered[n]) begin
                port_coarse = offered_coarse[n];
            end
        end
    end

    always_ff @(posedge tdc_clk) begin
        if (!loaded) begin
            first_coarse <= port_coarse;
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_lane_coarse
        always_ff @(posedge tdc_clk) begin
            if (offered[n]) begin
                lane_coarse[n] <= offered_coarse[n];
            end
        end
    end

    // LEAD OF EACH LANE
    // An accepted event whose coarse time is ahead of the count shows how far the count trails
    // the front end, because the count was loaded from an older event. Leads beyond 255 cycles
    // saturate and are taken up by later events.
    logic [3:0][17:0] lead;
    logic [3:0][7:0]  lane_lead;

    assign reference = loaded ? count : first_coarse;

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            lead[n] = lane_coarse[n] - reference;
            if (!accepted[n] || lead[n][17]) begin
                lane_lead[n] = 8'd0;
            end else if (lead[n][16:8] != 9'd0) begin
                lane_lead[n] = 8'hff;
            end else begin
                lane_lead[n] = lead[n][7:0];
            end
        end
    end

    always_comb begin
        wanted = owed;
        for (int n = 0; n < 4; n++) begin
            if (lane_lead[n] > wanted) begin
                wanted = lane_lead[n];
            end
        end
    end

    // COUNT
    // For 8 cycles after the load, the front end's latency bound, TDC time is still invalid and the
    // count moves by the whole lead at once. After that it moves by one extra cycle a cycle, so that
    // every step crosses to the core with at most two Gray bits changed and is read within one
    // cycle of a true value.
    assign step = settled ? {7'd0, wanted != 8'd0} : wanted;

    always_comb begin
        if (loaded || (accepted != 4'd0)) begin
            next_count = reference + {10'd0, step} + 18'd1;
        end else begin
            next_count = count;
        end
    end

    assign settled = (settle_count == SETTLE_CYCLES);

    always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
        if (!tdc_rst_n) begin
            loaded <= 1'b0;
            settle_count <= 4'd0;
            time_valid <= 1'b0;
            owed <= 8'd0;
            count <= 18'd0;
        end else begin
            loaded <= loaded | (accepted != 4'd0);
            if (loaded && !settled) begin
                settle_count <= settle_count + 4'd1;
            end
            time_valid <= settled;
            owed <= wanted - step;
            count <= next_count;
        end
    end

    // GRAY REGISTER
    // The crossing register keeps its value through tdc_rst_n, so that the core never samples a
    // multi-bit jump while its copy of the valid flag is still high.
    assign pointer_rst_n = tdc_rst_n | core_rst_n;

    always_ff @(posedge tdc_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            count_gray <= 18'd0;
        end else if (loaded || (accepted != 4'd0)) begin
            count_gray <= to_gray(next_count);
        end
    end

    // CYCLE COUNT
    // The core period is measured against a count of tdc_clk cycles of its own, because the moves
    // of the TDC time count are no elapsed time. It runs through tdc_rst_n, so that its Gray copy
    // never jumps.
    logic [15:0] cycles;
    logic [15:0] cycles_gray;

    always_ff @(posedge tdc_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            cycles <= 16'd0;
            cycles_gray <= 16'd0;
        end else begin
            cycles <= cycles + 16'd1;
            cycles_gray <= 16'(to_gray({2'd0, cycles}));
        end
    end

    // CORE COPY
    logic [17:0] gray_seen;
    logic        valid_seen;
    logic [15:0] cycles_seen;

    sync_cell #(
        .WIDTH (18)
    ) u_time_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (count_gray),
        .q     (gray_seen)
    );

    sync_cell #(
        .WIDTH (16)
    ) u_cycles_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (cycles_gray),
        .q     (cycles_seen)
    );

    sync_cell u_valid_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (time_valid),
        .q     (valid_seen)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            now <= 18'd0;
            now_valid <= 1'b0;
            now_cycles <= 16'd0;
        end else begin
            now <= from_gray(gray_seen);
            now_valid <= valid_seen;
            now_cycles <= 16'(from_gray({2'd0, cycles_seen}));
        end
    end

endmodule
