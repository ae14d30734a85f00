// Second-order loop gains turning the timing error into phase and period steps.
module loop_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        error_valid,
    input  logic [15:0] error_value,
    input  logic        loop_enable,          // CONTROL bit 1
    input  logic [4:0]  phase_shift,          // KP
    input  logic [4:0]  period_shift,         // KI
    output logic        step_valid,
    output logic [31:0] phase_step,           // signed, 2^-16 ticks
    output logic [31:0] period_step,          // signed, 2^-32 ticks
    output logic        busy
);

    logic               shift_valid;
    logic signed [31:0] shifted_phase;
    logic signed [31:0] shifted_period;

    logic [4:0]         phase_extra;
    logic [4:0]         period_extra;
    logic [15:0]        phase_bias;
    logic [15:0]        period_bias;
    logic signed [31:0] phase_scaled;
    logic signed [31:0] period_scaled;

    // ROUNDING TOWARD ZERO
    // A shift beyond 16 drops bits of the error itself, and a plain arithmetic shift then rounds a
    // negative error away from zero, so that an integral gain near its limit drifts the period.
    // Negative errors get a bias of one less than the dropped weight first.
    assign phase_extra = (phase_shift > 5'd16) ? phase_shift - 5'd16 : 5'd0;
    assign period_extra = (period_shift > 5'd16) ? period_shift - 5'd16 : 5'd0;
    assign phase_bias = error_value[15] ? (16'd1 << phase_extra) - 16'd1 : 16'd0;
    assign period_bias = error_value[15] ? (16'd1 << period_extra) - 16'd1 : 16'd0;
    assign phase_scaled = {error_value + phase_bias, 16'd0};
    assign period_scaled = {error_value + period_bias, 16'd0};

    // GAIN SHIFTS

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            shifted_phase <= 32'sd0;
            shifted_period <= 32'sd0;
        end else begin
            shift_valid <= error_valid;
            shifted_phase <= phase_scaled >>> phase_shift;
            shifted_period <= period_scaled >>> period_shift;
        end
    end

    assign busy = shift_valid | step_valid;

    // OUTPUT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            phase_step <= 32'd0;
            period_step <= 32'd0;
        end else begin
            step_valid <= shift_valid & loop_enable;
            phase_step <= shifted_phase;
            period_step <= shifted_period;
        end
    end

endmodule
