// Symbol-timing NCO on TDC time, with base time, base symbol and codeword position.
module symbol_nco (
    input  logic                  clk,             // always-on branch
    input  logic                  loop_clk,        // loop branch, period correction
    input  logic                  mapper_clk,      // ingress branch, base copies
    input  logic                  register_clk,    // registers branch, capture
    input  logic                  rst_n,

    // TDC TIME
    input  logic [17:0]           now,
    input  logic                  now_valid,
    input  logic [15:0]           now_cycles,      // tdc_clk cycles
    input  logic                  dropout,         // dropout sequence running

    // SETTINGS
    input  logic                  rate_low,
    input  logic [28:0]           period_hi,
    input  logic [28:0]           period_lo,
    input  logic [17:0]           recip_hi,
    input  logic [17:0]           recip_lo,
    input  logic [15:0]           core_ticks_hi,   // nominal core periods, 1/4 ticks
    input  logic [15:0]           core_ticks_lo,

    // LOOP
    input  logic                  step_valid,
    input  logic [31:0]           phase_step,      // signed, 2^-16 ticks
    input  logic [31:0]           period_step,     // signed, 2^-32 ticks

    // ONE-OFF STEPS
    input  logic                  adjust_valid,
    input  logic [31:0]           adjust_value,    // signed 16.16 ticks
    input  logic                  apply_valid,
    input  logic [21:0]           apply_offset,    // bin * ACQ_BIN_TICKS, 2^-8 ticks
    input  logic                  slip_valid,
    input  logic [11:0]           slip_value,

    // REGISTER READ
    input  logic                  capture,
    output logic [27:0]           capture_time,
    output logic [15:0]           capture_symbol,
    output logic [11:0]           capture_position,
    output logic [28:0]           period,          // NCO_PERIOD

    // BASE
    output logic [3:0][27:0]      base_time_copy,  // one per mapper
    output logic [27:0]           base_time,
    output logic [15:0]           base_symbol,
    output logic [11:0]           base_position,
    output logic [17:0]           recip,
    output logic                  base_valid,
    output logic                  symbol_advance,
    output logic                  flywheel,
    output logic                  switch_busy,     // the grid moves to the new rate: hold new mappings
    output logic                  grid_low,        // the grid has settled on the low rate

    // MAPPING OF THE RATE BEFORE A SWITCH
    output logic                  prior_valid,
    output logic [27:0]           prior_until,     // TDC time of the switch, ticks
    output logic [27:0]           prior_base,
    output logic [15:0]           prior_symbol,
    output logic [17:0]           prior_recip
);

    localparam logic [12:0] CODEWORD_SYMBOLS = 13'd3780;
    localparam logic [6:0]  FLYWHEEL_CYCLES = 7'd64;
    localparam logic signed [40:0] PERIOD_ADJUST_MAX = 41'sd549755813887;
    localparam logic signed [40:0] PERIOD_ADJUST_MIN = -41'sd549755813888;
    localparam logic [15:0] CORE_TICKS_HI = 16'd3690;        // 9.009 ns in 1/4 ticks
    localparam logic [15:0] CORE_TICKS_LO = 16'd10240;       // 25 ns in 1/4 ticks

    logic [43:0]        base;                  // 28 integer and 16 fraction bits of ticks
    logic [43:0]        base_next;
    logic [43:0]        loop_phase;
    logic [33:0]        increment;             // signed advance and one-off steps for the next update
    logic               advance;
    logic               advance_next;
    logic               anchor;
    logic [15:0]        anchor_base;           // bits 27:12 of the anchor time

    logic [28:0]        grid_period;           // the period of the grid that the base follows
    logic [28:0]        period_next;
    logic [12:0]        period_ticks;
    logic [16:0]        threshold16;
    logic [16:0]        threshold15;
    logic [17:0]        threshold17;
    logic [18:0]        threshold64;
    logic [27:0]        lead;                  // now * 1024 - B_int
    logic               reach15;
    logic               reach16;               // lead at or beyond 16 periods
    logic               reach17;
    logic [27:0]        anchor_time;
    logic [11:0]        unused_anchor_bits;

    logic               now_valid_seen;
    logic               lag_valid;
    logic [27:0]        lag;
    logic               far;
    logic               far_hold;

    logic               rate_low_seen;
    logic               rate_change;
    logic               grid_hold;             // period and reciprocal keep the old rate
    logic               rebasing;              // the base settles on the old grid behind the switch time
    logic               rebase_done;
    logic [1:0]         settle;                // cycles until the moved base and new period are in place
    logic [6:0]         flywheel_count;
    logic               step_apply;

    logic [39:0]        period_adjust;         // signed, 2^-32 ticks
    logic signed [40:0] period_adjust_sum;
    logic [39:0]        period_adjust_next;
    logic [28:0]        period_selected;

    logic [31:0]        pending_adjust;
    logic [21:0]        pending_apply;
    logic [11:0]        pending_slip;
    logic [12:0]        pending_slip_wrapped;  // pending_slip - 3780, two's complement
    logic [33:0]        one_off_sum;
    logic [33:0]        pending_rebase;        // signed, moves the base across a rate change
    logic [28:0]        period_difference;     // PERIOD_LO less PERIOD_HI
    logic [33:0]        rebase_16;             // 16 low-rate less 16 high-rate symbols
    logic [33:0]        rebase_15;
    logic [33:0]        rebase_14;
    logic [33:0]        move_15;               // signed, towards the rate in use: 15 old periods less 15 new
    logic [33:0]        move_14;
    logic [33:0]        advance_sum;
    logic [11:0]        position_sum;          // used only when below 3780
    logic [12:0]        position_wrapped;

    // PERIOD AND THRESHOLDS
    assign period_ticks = grid_period[28:16];
    assign threshold16 = {period_ticks, 4'd0};
    assign threshold64 = {period_ticks, 6'd0};
    assign period_selected = rate_low ? period_lo : period_hi;

    // Across a rate switch the grid's period, its thresholds and the reciprocal keep the old rate
    // until the base has settled on the old grid (REBASE below). NCO_PERIOD shows the period of
    // the rate in use from the rate change on.
    assign period_next = period_selected + {{5{period_adjust[39]}}, period_adjust[39:16]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= 29'd0;
        end else begin
            period <= period_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_period <= 29'd0;
            threshold15 <= 17'd0;
            threshold17 <= 18'd0;
            recip <= 18'd0;
        end else if (!grid_hold) begin
            grid_period <= period_next;
            threshold15 <= threshold16 - {4'd0, period_ticks};
            threshold17 <= {1'b0, threshold16} + {5'd0, period_ticks};
            recip <= rate_low ? recip_lo : recip_hi;
        end
    end

    // RATE CHANGE AND FLYWHEEL
    assign rate_change = rate_low ^ rate_low_seen;
    assign flywheel = flywheel_count != 7'd0;
    assign step_apply = step_valid & ~flywheel & ~rate_change & ~anchor;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_low_seen <= 1'b0;
            flywheel_count <= 7'd0;
        end else begin
            rate_low_seen <= rate_low;
            if (rate_change) begin
                flywheel_count <= FLYWHEEL_CYCLES;
            end else if (flywheel) begin
                flywheel_count <= flywheel_count - 7'd1;
            end
        end
    end

    // PERIOD CORRECTION
    assign period_adjust_sum = $signed({period_adjust[39], period_adjust})
                             + $signed({{9{period_step[31]}}, period_step});

    always_comb begin
        if (period_adjust_sum > PERIOD_ADJUST_MAX) begin
            period_adjust_next = PERIOD_ADJUST_MAX[39:0];
        end else if (period_adjust_sum < PERIOD_ADJUST_MIN) begin
            period_adjust_next = PERIOD_ADJUST_MIN[39:0];
        end else begin
            period_adjust_next = period_adjust_sum[39:0];
        end
    end

    // The correction is kept in 2^-32 ticks, so a change of rate scales it by the ratio of the periods.
    // The period in use takes its whole 2^-16 ticks. The 16 bits below hold the integral steps,
    // which are smaller than 2^-16 ticks at every stable KI.
    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            period_adjust <= 40'd0;
        end else if (rate_change & rate_low) begin
            if (period_adjust[39:37] == 3'b000 || period_adjust[39:37] == 3'b111) begin
                period_adjust <= {period_adjust[37:0], 2'd0};
            end else begin
                period_adjust <= {period_adjust[39], {39{~period_adjust[39]}}};
            end
        end else if (rate_change) begin
            period_adjust <= {{2{period_adjust[39]}}, period_adjust[39:2]};
        end else if (step_apply) begin
            period_adjust <= period_adjust_next;
        end
    end

    // CORE CYCLE RATE
    // The tdc_clk cycles counted over 4,096 core cycles give the core period in 1/4 ticks. A rate
    // change restarts the measurement and swaps in the last period of the new clock, its nominal
    // one (CORE_TICKS_HI or CORE_TICKS_LO) until that clock has been measured.
    // A nominal period 12.6% long, 9.009 ns at 8.0 ns, passed the re-anchor limit after a free run
    // of 6 us. The advance over the first 256 cycles of a window therefore replaces the period in
    // use when the two differ by 64 quarter ticks or more.
    localparam logic [11:0] EARLY_CYCLES = 12'd256;

    logic [11:0]        measure_count;
    logic [15:0]        measure_start;
    logic               measure_valid;
    logic [15:0]        measure_advance;
    logic [15:0]        core_ticks;
    logic [15:0]        core_ticks_other;      // the clock not in use
    logic [15:0]        early_ticks;
    logic [15:0]        early_difference;
    logic [5:0]         unused_difference_bits;
    logic               early_off;
    logic               measured;              // core_ticks is measured, not nominal
    logic               measured_other;
    logic [15:0]        nominal_ticks;

    assign measure_advance = now_cycles - measure_start;
    assign early_ticks = {measure_advance[11:0], 4'd0};
    assign early_difference = early_ticks - core_ticks;
    assign early_off = (early_difference[15:6] != 10'd0) & (early_difference[15:6] != 10'h3ff);
    assign unused_difference_bits = early_difference[5:0];
    assign nominal_ticks = rate_low ? core_ticks_lo : core_ticks_hi;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            measure_count <= 12'd0;
            measure_start <= 16'd0;
            measure_valid <= 1'b0;
            core_ticks <= CORE_TICKS_HI;
            core_ticks_other <= CORE_TICKS_LO;
            measured <= 1'b0;
            measured_other <= 1'b0;
        end else if (rate_change) begin
            measure_count <= 12'd0;
            measure_valid <= 1'b0;
            core_ticks <= measured_other ? core_ticks_other : nominal_ticks;
            core_ticks_other <= core_ticks;
            measured <= measured_other;
            measured_other <= measured;
        end else if (!now_valid) begin
            measure_count <= 12'd0;
            measure_valid <= 1'b0;
            if (!measured) begin
                core_ticks <= nominal_ticks;
            end
        end else begin
            measure_count <= measure_count + 12'd1;
            if (measure_count == 12'd0) begin
                measure_start <= now_cycles;
                if (measure_valid) begin
                    core_ticks <= measure_advance;
                    measured <= 1'b1;
                end else if (!measured) begin
                    core_ticks <= nominal_ticks;
                end
                measure_valid <= 1'b1;
            end else if (measure_count == EARLY_CYCLES && early_off) begin
                core_ticks <= early_ticks;
                measured <= 1'b1;
            end else if (!measured) begin
                core_ticks <= nominal_ticks;
            end
        end
    end

    // FREE RUN
    // When TDC time becomes invalid inside a dropout, a reset of the tdc side has restarted the
    // count. The NCO then takes its time from core cycles at the measured rate, so that the base
    // keeps its symbol count and phase, and goes back to TDC time when the count is valid again.
    // The estimate is split after its 16th bit, and the upper part keeps its successor ready,
    // so that the sum stays within a cycle.
    logic               free_start;
    logic               free_run;
    logic               time_held;
    logic [15:0]        free_low;              // ticks 13:0 with two fraction bits
    logic [13:0]        free_high;             // ticks 27:14
    logic [13:0]        free_high_next;
    logic [16:0]        free_sum;
    logic [27:0]        time_ticks;
    logic [27:0]        time_now;              // TDC time, or its estimate in a free run

    assign free_start = now_valid_seen & ~now_valid & base_valid & dropout;
    assign time_held = free_run | free_start;
    assign free_sum = {1'b0, free_low} + {1'b0, core_ticks};
    assign time_now = free_run ? {free_high, free_low[15:2]} : {now, 10'd0};
    assign time_ticks = rebasing ? prior_until : time_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_run <= 1'b0;
            free_low <= 16'd0;
            free_high <= 14'd0;
            free_high_next <= 14'd1;
        end else begin
            free_run <= (free_run | free_start) & ~now_valid;
            if (!free_run) begin
                free_low <= {now[3:0], 12'd0};
                free_high <= now[17:4];
                free_high_next <= now[17:4] + 14'd1;
            end else begin
                free_low <= free_sum[15:0];
                if (free_sum[16]) begin
                    free_high <= free_high_next;
                    free_high_next <= free_high_next + 14'd1;
                end
            end
        end
    end

    // ANCHOR
    assign lead = time_ticks - base[43:16];
    assign anchor_time = {now, 10'd0} - {11'd0, threshold16};
    assign unused_anchor_bits = anchor_time[11:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            now_valid_seen <= 1'b0;
            anchor <= 1'b0;
            anchor_base <= 16'd0;
            base_valid <= 1'b0;
        end else begin
            now_valid_seen <= now_valid;
            anchor <= (now_valid & ~now_valid_seen & ~free_run) | (far & ~anchor);
            anchor_base <= anchor_time[27:12];
            base_valid <= (now_valid | time_held) & (base_valid | anchor);
        end
    end

    // FAR TEST
    // After a rate change the base trails by up to about 25 periods of the new rate and catches up
    // by advancing every cycle, so the test waits for the end of the flywheel and for a cycle without
    // an advance.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_valid <= 1'b0;
            lag <= 28'd0;
            far <= 1'b0;
            far_hold <= 1'b0;
        end else begin
            lag_valid <= now_valid & base_valid & ~anchor & ~far_hold & ~rate_change;
            lag <= lead;
            far <= lag_valid & ~anchor & ~far_hold & ~rate_change
                 & (($signed(lag) > $signed({9'd0, threshold64}))
                    | ($signed(lag) < -$signed({9'd0, threshold64})));
            far_hold <= rate_change | (far_hold & (flywheel | advance));
        end
    end

    // ADVANCE DECISION
    // The decision for the next cycle allows for this cycle's advance, so the update itself stays one
    // register-to-register cycle.
    assign reach15 = $signed(lead) >= $signed({11'd0, threshold15});
    assign reach16 = $signed(lead) >= $signed({11'd0, threshold16});
    assign reach17 = $signed(lead) >= $signed({10'd0, threshold17});
    assign advance_next = (now_valid | free_run) & base_valid & ~anchor & (settle == 2'd0)
                        & (advance ? reach17 : reach16);

    // REBASE
    // At a rate change the NCO keeps the old period and measures its lead from the switch time
    // (prior_until), and the base advances on the old grid until it trails that time by less than
    // 16 old periods, with no advance in flight. It then trails by k whole old periods and a part
    // of one, k being 15 (14 if loop steps had moved the base ahead), so the symbol in progress
    // at the switch is S + k and starts at B + k old periods. The base moves by k times the
    // difference of the programmed periods, so that symbol keeps its number and its start and
    // the symbols after it follow at the new period. The period and reciprocal change in the cycle
    // in which the moved base appears, and the mappers hold their heads until then, since an
    // event after the switch time belongs to the new grid. The ring's safe time goes on being
    // mapped on the old grid: from low to high that lies behind the new grid, and from high to low
    // the window trails the switch time by the guard and its closure delay, more than it can
    // close one symbol a cycle before the move ends.
    assign grid_hold = rate_change | rebasing | (settle == 2'd2);
    assign rebase_done = rebasing & base_valid & ~anchor & ~advance & ~advance_next;
    assign switch_busy = rebasing | (settle != 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebasing <= 1'b0;
            settle <= 2'd0;
        end else if (anchor) begin
            rebasing <= 1'b0;
            settle <= 2'd0;
        end else if (rate_change) begin
            rebasing <= base_valid;
            settle <= 2'd0;
        end else begin
            rebasing <= rebasing & base_valid & ~rebase_done;
            if (rebase_done) begin
                settle <= 2'd2;
            end else if (settle != 2'd0) begin
                settle <= settle - 2'd1;
            end
        end
    end

    // The switch ends for the core and the register port when the grid has settled on the new rate.
    // A rate change during a rebase would restart it on the grid held at the old period, so the core
    // takes no new rate and the register port starts no new switch before then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grid_low <= 1'b0;
        end else if (!rate_change && !switch_busy) begin
            grid_low <= rate_low;
        end
    end

    // ONE-OFF STEPS
    assign period_difference = period_lo - period_hi;
    assign rebase_16 = {1'b0, period_difference, 4'd0};
    assign rebase_15 = rebase_16 - {5'd0, period_difference};
    assign rebase_14 = rebase_16 - {4'd0, period_difference, 1'b0};

    // The moves follow the period registers and the rate, which are still in the cycles before a
    // move, so they are registered apart from its decision.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            move_15 <= 34'd0;
            move_14 <= 34'd0;
        end else begin
            move_15 <= rate_low ? -rebase_15 : rebase_15;
            move_14 <= rate_low ? -rebase_14 : rebase_14;
        end
    end
    assign one_off_sum = {{2{pending_adjust[31]}}, pending_adjust} + {4'd0, pending_apply, 8'd0} + pending_rebase;
    assign advance_sum = one_off_sum + {5'd0, grid_period};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_adjust <= 32'd0;
            pending_apply <= 22'd0;
            pending_rebase <= 34'd0;
            pending_slip <= 12'd0;
            pending_slip_wrapped <= 13'd0;
            advance <= 1'b0;
            increment <= 34'd0;
        end else begin
            pending_adjust <= adjust_valid ? adjust_value : 32'd0;
            pending_apply <= apply_valid ? apply_offset : 22'd0;

            // Earlier from high to low rate, later from low to high (REBASE above).
            if (!rebase_done) begin
                pending_rebase <= 34'd0;
            end else if (reach15) begin
                pending_rebase <= move_15;
            end else begin
                pending_rebase <= move_14;
            end
            if (!slip_valid) begin
                pending_slip <= 12'd0;
                pending_slip_wrapped <= -CODEWORD_SYMBOLS;
            end else if ({1'b0, slip_value} >= CODEWORD_SYMBOLS) begin
                pending_slip <= slip_value - CODEWORD_SYMBOLS[11:0];
                pending_slip_wrapped <= {1'b0, slip_value} - {CODEWORD_SYMBOLS[11:0], 1'b0};
            end else begin
                pending_slip <= slip_value;
                pending_slip_wrapped <= {1'b0, slip_value} - CODEWORD_SYMBOLS;
            end
            advance <= advance_next;
            increment <= advance_next ? advance_sum : one_off_sum;
        end
    end

    // PHASE UPDATE
    assign loop_phase = step_apply ? {{12{phase_step[31]}}, phase_step} : 44'd0;
    assign base_next = base + {{10{increment[33]}}, increment} + loop_phase;
    assign position_sum = base_position + pending_slip + {11'd0, advance};
    assign position_wrapped = {1'b0, base_position} + pending_slip_wrapped + {12'd0, advance};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= 44'd0;
            base_symbol <= 16'd0;
            base_position <= 12'd0;
            symbol_advance <= 1'b0;
        end else if (anchor) begin
            base <= {anchor_base, 28'd0};
            base_symbol <= 16'd0;
            base_position <= 12'd0;
            symbol_advance <= 1'b0;
        end else begin
            base <= base_next;
            base_symbol <= base_symbol + {15'd0, advance};
            base_position <= position_wrapped[12] ? position_sum : position_wrapped[11:0];
            symbol_advance <= advance;
        end
    end

    // MAPPER COPIES
    // The copies run with the mappers. They take the same next value as the base, so they equal
    // it from the first edge after the ingress branch opens, before any event can reach a mapper.
    always_ff @(posedge mapper_clk or negedge rst_n) begin
        if (!rst_n) begin
            base_time_copy <= '0;
        end else if (anchor) begin
            base_time_copy <= {4{anchor_base, 12'd0}};
        end else begin
            base_time_copy <= {4{base_next[43:16]}};
        end
    end

    assign base_time = base[43:16];

    // PRIOR MAPPING
    // Events older than the switch were sent at the old rate. They keep the base, symbol and
    // reciprocal of the old rate for 1,024 cycles, far longer than a full FIFO takes to drain,
    // so that the backlog of a saturated low-rate lane lands in its open symbols. In a free run
    // the switch time is the estimate, since TDC time stands still from the tdc reset on.
    logic [9:0] prior_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prior_count <= 10'd0;
            prior_valid <= 1'b0;
            prior_until <= 28'd0;
            prior_base <= 28'd0;
            prior_symbol <= 16'd0;
            prior_recip <= 18'd0;
        end else if (anchor) begin
            prior_count <= 10'd0;
            prior_valid <= 1'b0;
        end else if (rate_change) begin
            prior_count <= 10'h3ff;
            prior_valid <= base_valid;
            prior_until <= time_now;
            prior_base <= base[43:16];
            prior_symbol <= base_symbol;
            prior_recip <= recip;
        end else begin
            if (prior_count != 10'd0) begin
                prior_count <= prior_count - 10'd1;
            end
            prior_valid <= prior_valid & (prior_count != 10'd1);
        end
    end

    // CAPTURE
    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_time <= 28'd0;
            capture_symbol <= 16'd0;
            capture_position <= 12'd0;
        end else if (capture) begin
            capture_time <= base[43:16];
            capture_symbol <= base_symbol;
            capture_position <= base_position;
        end
    end

endmodule
