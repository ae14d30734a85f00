// 1024x64 single-port SRAM of the symbol ring with its read data register.
module ring_ram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        select,
    input  logic        write,
    input  logic [9:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data          // registered, three cycles after the access
);

    logic [63:0] sram_data;
    logic        read_access;                // macro output settling, first cycle
    logic        read_capture;               // second cycle, the register loads at its end

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_cell (
        .A_CLK       (clk),
        .A_MEN       (select),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (sram_data),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // TWO-CYCLE READ
    // The macro's output is timed over two cycles, so this register loads only at the end of the
    // second. The macro stays disabled in the cycle between, or its output could change too early.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_access <= 1'b0;
            read_capture <= 1'b0;
        end else begin
            read_access <= select & ~write;
            read_capture <= read_access;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else if (read_capture) begin
            read_data <= sram_data;
        end
    end

    // The two-cycle timing exception of the read holds only while this does.
    idle_cycle: assert property (@(posedge clk) select |=> !select);

endmodule
