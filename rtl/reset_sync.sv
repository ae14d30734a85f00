// Reset synchronizer with asynchronous assertion, release after two clocks and a scan bypass.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic scan_mode,
    output logic rst_n_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // In scan mode the raw pin drives the domain, so that shifting never resets it.
    sg13g2_mux2_1 u_cell (
        .A0 (second_stage),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
