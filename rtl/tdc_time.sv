// TDC time count on tdc_clk, anchored to the first accepted event, and its Gray crossing to the core.
module tdc_time (
    input  logic            tdc_clk,
    input  logic            tdc_rst_n,
    input  logic [3:0]      offered,           // tdc_valid and tdc_ready at the port
    input  logic [3:0][17:0] offered_coarse,
    input  logic [3:0]      accepted,

    input  logic            core_clk,          // always-on branch
    input  logic            core_rst_n,
    output logic [17:0]     now,
    output logic            now_valid
);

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
    logic        time_valid;
    logic [17:0] count;
    logic [17:0] next_count;
    logic [17:0] first_coarse;
    logic [17:0] count_gray;
    logic        pointer_rst_n;

    // FIRST EVENT
    // The coarse time of the first event is taken at the port by a register of its own, because
    // the lanes' data registers stop in a dropout while the count must still load. The lowest
    // lane wins when several lanes take their first event in one cycle.
    logic [17:0] port_coarse;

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

    // COUNT
    always_comb begin
        if (loaded) begin
            next_count = count + 18'd1;
        end else if (accepted != 4'd0) begin
            next_count = first_coarse + 18'd1;
        end else begin
            next_count = count;
        end
    end

    always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
        if (!tdc_rst_n) begin
            loaded <= 1'b0;
            time_valid <= 1'b0;
            count <= 18'd0;
        end else begin
            loaded <= loaded | (accepted != 4'd0);
            time_valid <= loaded;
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

    // CORE COPY
    logic [17:0] gray_seen;
    logic        valid_seen;

    sync_cell #(
        .WIDTH (18)
    ) u_time_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (count_gray),
        .q     (gray_seen)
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
        end else begin
            now <= from_gray(gray_seen);
            now_valid <= valid_seen;
        end
    end

endmodule
