// Clock gate enable of the decoder branch on clk_hi.
module decoder_gate_control (
    input  logic clk,                              // decoder always-on
    input  logic rst_n,
    input  logic decoder_quiet,                    // stream drained, extrinsic FIFO empty
    output logic decoder_gate_enable
);

    logic enable_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_held <= 1'b1;
        end else begin
            enable_held <= ~decoder_quiet;
        end
    end

    // The gate is open while the reset is asserted, also before the enable register has seen it,
    // so the port registers behind it take the reset at the first clock edge even where their
    // asynchronous reset input has not changed since power-up, as in a simulation from random
    // state in which the reset synchronizer starts low.
    assign decoder_gate_enable = enable_held | ~rst_n;

endmodule
