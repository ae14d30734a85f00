// Clock gate enable of the ingress write branch on the tdc clock.
module ingress_gate_control (
    input  logic       clk,                        // tdc always-on
    input  logic       rst_n,
    input  logic [3:0] write_quiet,                // per lane, write side stopped and empty
    output logic       ingress_write_gate_enable
);

    // The branch opens in reset and stays open until every lane may stop, so that the reset
    // handshakes and the last accepted writes complete with the clock running.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_write_gate_enable <= 1'b1;
        end else begin
            ingress_write_gate_enable <= (write_quiet != 4'hf);
        end
    end

endmodule
