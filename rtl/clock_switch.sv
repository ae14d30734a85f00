// Glitch-free switch of the core clock between clk_hi and clk_lo, with dividers for presence.
module clock_switch (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic rst_n,              // core_rst_n, raw
    input  logic scan_mode,
    input  logic select_low,         // RATE select, hclk domain

    output logic clk_out,
    output logic enable_hi,          // clk_hi passes, falling edge of clk_hi
    output logic enable_lo,          // clk_lo passes, falling edge of clk_lo
    output logic divided_hi,         // clk_hi divided by 16
    output logic divided_lo          // clk_lo divided by 16
);

    logic hi_rst_n;
    logic lo_rst_n;
    logic want_hi;
    logic want_lo;
    logic gated_hi;
    logic gated_lo;
    logic [3:0] count_hi;
    logic [3:0] count_lo;

    // CHAIN RESETS
    reset_sync u_hi_reset_sync (
        .clk       (clk_hi),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (hi_rst_n)
    );

    reset_sync u_lo_reset_sync (
        .clk       (clk_lo),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (lo_rst_n)
    );

    // ENABLE CHAINS
    // Each chain asks for its clock only while the other chain's enable is low, so the two
    // gated clocks never overlap. Reset leaves clk_hi selected.
    assign want_hi = ~select_low & ~enable_lo;
    assign want_lo = select_low & ~enable_hi;

    sync_cell #(
        .RESET_VALUE  (1'b1),
        .FALLING_EDGE (1'b1)
    ) u_hi_select_sync (
        .clk   (clk_hi),
        .rst_n (hi_rst_n),
        .clear (1'b0),
        .d     (want_hi),
        .q     (enable_hi)
    );

    sync_cell #(
        .RESET_VALUE  (1'b0),
        .FALLING_EDGE (1'b1)
    ) u_lo_select_sync (
        .clk   (clk_lo),
        .rst_n (lo_rst_n),
        .clear (1'b0),
        .d     (want_lo),
        .q     (enable_lo)
    );

    // GATES AND OUTPUT
    clock_gate u_hi_gate (
        .clk         (clk_hi),
        .enable      (enable_hi),
        .test_enable (1'b0),
        .gated_clk   (gated_hi)
    );

    clock_gate u_lo_gate (
        .clk         (clk_lo),
        .enable      (enable_lo),
        .test_enable (1'b0),
        .gated_clk   (gated_lo)
    );

    clock_or u_output_or (
        .clk0    (gated_hi),
        .clk1    (gated_lo),
        .clk_out (clk_out)
    );

    // DIVIDERS
    always_ff @(posedge clk_hi or negedge hi_rst_n) begin
        if (!hi_rst_n) begin
            count_hi <= 4'd0;
        end else begin
            count_hi <= count_hi + 4'd1;
        end
    end

    always_ff @(posedge clk_lo or negedge lo_rst_n) begin
        if (!lo_rst_n) begin
            count_lo <= 4'd0;
        end else begin
            count_lo <= count_lo + 4'd1;
        end
    end

    assign divided_hi = count_hi[3];
    assign divided_lo = count_lo[3];

endmodule
