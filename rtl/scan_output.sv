// Scan chain outputs, held low outside scan mode.
module scan_output (
    input  logic        scan_mode,
    output logic [15:0] scan_out
);

    // The flow connects the B input of each cell to the last flop of its chain.
    logic [15:0] chain_tail;

    assign chain_tail = 16'd0;

    for (genvar i = 0; i < 16; i++) begin : g_chain
        sg13g2_and2_1 u_cell (
            .A (scan_mode),
            .B (chain_tail[i]),
            .X (scan_out[i])
        );
    end

endmodule
