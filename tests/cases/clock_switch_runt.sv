// Clock switch without enable chains, which lets a plain mux cut the running clock at any phase.
module clock_switch (
    input  logic clk_hi,
    input  logic clk_lo,
    input  logic rst_n,
    input  logic scan_mode,
    input  logic select_low,

    output logic clk_out,
    output logic enable_hi,
    output logic enable_lo,
    output logic divided_hi,
    output logic divided_lo
);

    logic hi_rst_n;
    logic lo_rst_n;
    logic select_synced;
    logic [3:0] count_hi;
    logic [3:0] count_lo;

    // RESETS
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

    // SELECT
    sync_cell u_select_sync (
        .clk   (clk_hi),
        .rst_n (hi_rst_n),
        .clear (1'b0),
        .d     (select_low),
        .q     (select_synced)
    );

    assign enable_hi = ~select_synced;
    assign enable_lo = select_synced;

    // OUTPUT
    clock_mux u_output_mux (
        .clk0    (clk_hi),
        .clk1    (clk_lo),
        .select  (select_synced),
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
