// Two-flop synchronizer for a level or a Gray-coded word.
module sync_cell #(
    parameter int               WIDTH        = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE  = '0,
    parameter bit               FALLING_EDGE = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,        // synchronous, to RESET_VALUE
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    assign q = second_stage;

    if (FALLING_EDGE) begin : g_falling
        always_ff @(negedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_stage <= RESET_VALUE;
                second_stage <= RESET_VALUE;
            end else if (clear) begin
                first_stage <= RESET_VALUE;
                second_stage <= RESET_VALUE;
            end else begin
                first_stage <= d;
                second_stage <= first_stage;
            end
        end
    end else begin : g_rising
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_stage <= RESET_VALUE;
                second_stage <= RESET_VALUE;
            end else if (clear) begin
                first_stage <= RESET_VALUE;
                second_stage <= RESET_VALUE;
            end else begin
                first_stage <= d;
                second_stage <= first_stage;
            end
        end
    end

endmodule
