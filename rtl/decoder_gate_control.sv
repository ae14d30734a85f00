// Clock gate enable of the decoder branch on clk_hi.
module decoder_gate_control (
    input  logic clk,                              // decoder always-on
    input  logic rst_n,
    input  logic decoder_quiet,                    // stream drained, extrinsic FIFO empty
    output logic decoder_gate_enable
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder_gate_enable <= 1'b1;
        end else begin
            decoder_gate_enable <= ~decoder_quiet;
        end
    end

endmodule
