// Core-domain registers, reached from the hclk side through a request and acknowledge toggle.
module register_file (
    input  logic                   clk,                  // always-on branch
    input  logic                   storage_clk,          // registers branch
    input  logic                   rst_n,

    // REQUEST FROM HCLK
    input  logic                   request_toggle,
    input  logic [10:0]            request_address,      // haddr[12:2], static while requested
    input  logic                   request_write,
    input  logic [31:0]            request_write_data,
    output logic                   acknowledge_toggle,
    output logic [31:0]            acknowledge_data,
    output logic                   core_ready,

    // CONTROL
    output logic                   dropout,
    output logic                   loop_enable,
    output logic                   apply_enable,
    output logic                   acquisition_start,
    output logic [15:0]            acquisition_dwell,
    output logic [15:0]            acquisition_rate_step,
    output logic [15:0]            acquisition_bin_ticks,
    output logic [28:0]            period_hi,
    output logic [28:0]            period_lo,
    output logic [17:0]            recip_hi,
    output logic [17:0]            recip_lo,
    output logic [15:0]            core_ticks_hi,
    output logic [15:0]            core_ticks_lo,
    output logic                   adjust_valid,
    output logic [31:0]            adjust_value,
    output logic                   slip_valid,
    output logic [11:0]            slip_value,
    output logic [4:0]             phase_shift,          // KP
    output logic [4:0]             period_shift,         // KI
    output logic [7:0]             window_guard,
    output logic [3:0][15:0][9:0]  pixel_offset,
    output logic [3:0]             lane_stall,
    output logic                   nco_capture,

    // STATUS
    input  logic                   dropout_active,
    input  logic                   acquisition_busy,
    input  logic                   acquisition_result_valid,
    input  logic                   now_valid,
    input  logic                   ring_writing,
    input  logic [3:0]             result_hypothesis,
    input  logic [5:0]             result_bin,
    input  logic [16:0]            result_metric,
    input  logic [27:0]            capture_time,
    input  logic [15:0]            capture_symbol,
    input  logic [11:0]            capture_position,
    input  logic [28:0]            nco_period,
    input  logic [3:0][15:0]       late_count,
    input  logic [15:0]            ring_late,
    input  logic [15:0]            ring_overrun,
    input  logic [15:0]            extrinsic_dropped,
    input  logic [15:0]            extrinsic_length_errors,
    input  logic [3:0][15:0]       discard_count,        // tdc_clk domain, static outside a dropout
    input  logic [19:0][23:0]      slot_count,

    // HISTOGRAM ACCESS
    output logic [3:0]             access_request,
    output logic                   access_write,
    output logic [7:0]             access_address,
    output logic [31:0]            access_write_data,
    input  logic [3:0]             access_accept,
    input  logic [3:0]             access_done,
    input  logic [3:0][31:0]       access_read_data,

    // BRANCH GATES
    output logic [3:0]             access_pending,       // ingress, ring, histogram, acquisition
    input  logic [3:0]             branch_enable,
    output logic                   register_access,      // opens the registers branch
    input  logic                   registers_ready
);

    localparam logic [10:0] CONTROL = 11'h040;
    localparam logic [10:0] STATUS = 11'h041;
    localparam logic [10:0] ACQ_START = 11'h042;
    localparam logic [10:0] ACQ_DWELL = 11'h043;
    localparam logic [10:0] ACQ_RATE_STEP = 11'h044;
    localparam logic [10:0] ACQ_RESULT = 11'h045;
    localparam logic [10:0] ACQ_BIN_TICKS = 11'h046;
    localparam logic [10:0] PERIOD_HI = 11'h048;
    localparam logic [10:0] PERIOD_LO = 11'h049;
    localparam logic [10:0] RECIP_HI = 11'h04a;
    localparam logic [10:0] RECIP_LO = 11'h04b;
    localparam logic [10:0] NCO_ADJUST = 11'h04c;
    localparam logic [10:0] NCO_TIME = 11'h04d;
    localparam logic [10:0] NCO_SYMBOL = 11'h04e;
    localparam logic [10:0] NCO_PERIOD = 11'h04f;
    localparam logic [10:0] LOOP_GAINS = 11'h050;
    localparam logic [10:0] WINDOW_GUARD = 11'h051;
    localparam logic [10:0] FRAME_SLIP = 11'h052;
    localparam logic [10:0] LATE_COUNT = 11'h054;
    localparam logic [10:0] RING_LATE = 11'h058;
    localparam logic [10:0] RING_OVERRUN = 11'h059;
    localparam logic [10:0] EXT_DROPPED = 11'h05a;
    localparam logic [10:0] EXT_LENGTH_ERRORS = 11'h05b;
    localparam logic [10:0] DISCARD_COUNT = 11'h05c;
    localparam logic [10:0] SLOT_COUNT = 11'h060;
    localparam logic [10:0] CORE_TICKS_HI = 11'h078;
    localparam logic [10:0] CORE_TICKS_LO = 11'h079;

    localparam int INGRESS = 0;
    localparam int RING = 1;
    localparam int HISTOGRAM = 2;
    localparam int ACQUISITION = 3;

    // REQUEST DETECTION
    logic       request_seen;
    logic [1:0] settle_count;
    logic       settle;
    logic       request_new;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (request_toggle),
        .q     (request_seen)
    );

    assign request_new = core_ready & (request_seen != acknowledge_toggle);

    // ADDRESS DECODE
    logic       histogram_word;
    logic       pixel_word;
    logic       late_word;
    logic       discard_word;
    logic       slot_word;
    logic [4:0] slot_index;
    logic [3:0] branch_of_word;

    assign histogram_word = request_address[10];
    assign pixel_word = (request_address[10:6] == 5'b00010);
    assign late_word = (request_address[10:2] == LATE_COUNT[10:2]);
    assign discard_word = (request_address[10:2] == DISCARD_COUNT[10:2]);
    assign slot_word = (request_address >= SLOT_COUNT) & (request_address < (SLOT_COUNT + 11'd20));
    assign slot_index = 5'(request_address - SLOT_COUNT);

    always_comb begin
        branch_of_word = 4'd0;
        if (histogram_word) begin
            branch_of_word[HISTOGRAM] = 1'b1;
        end else if (late_word) begin
            branch_of_word[INGRESS] = 1'b1;
        end else if ((request_address == RING_LATE) || (request_address == RING_OVERRUN)) begin
            branch_of_word[RING] = 1'b1;
        end else if ((request_address == ACQ_START) || (request_address == ACQ_RESULT) || slot_word) begin
            branch_of_word[ACQUISITION] = 1'b1;
        end
    end

    // ACCESS SEQUENCE
    typedef enum logic [2:0] {
        IDLE,
        GATE,
        ACCESS,
        HISTOGRAM_TAKE,
        HISTOGRAM_WAIT,
        READ
    } state_t;

    state_t      state;
    logic [3:0]  branch;
    logic [31:0] read_value;
    logic [1:0]  lane;
    logic        branch_open;
    logic        start_access;

    // Every access also waits for the registers branch, which is open at once outside a
    // dropout, so that a write lands in the storage and a read sees the decoder counts.
    assign branch_open = ((branch & branch_enable) == branch) & registers_ready;
    assign start_access = ((state == IDLE) && request_new && (branch_of_word == 4'd0) && registers_ready) || ((state == GATE) && branch_open && !branch[HISTOGRAM]);
    assign access_pending = branch;
    assign register_access = (request_seen != acknowledge_toggle) | (state != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            branch <= 4'd0;
            lane <= 2'd0;
            settle_count <= 2'd0;
            core_ready <= 1'b0;
            lane_stall <= 4'd0;
            access_request <= 4'd0;
        end else begin
            lane_stall <= 4'd0;
            if (!core_ready) begin
                settle_count <= settle_count + 2'd1;
                if (settle) begin
                    core_ready <= 1'b1;
                end
            end
            case (state)
                IDLE: begin
                    if (request_new) begin
                        branch <= branch_of_word;
                        lane <= request_address[9:8];
                        if ((branch_of_word != 4'd0) || !registers_ready) begin
                            state <= GATE;
                        end else begin
                            state <= ACCESS;
                        end
                    end
                end
                GATE: begin
                    if (branch_open && branch[HISTOGRAM]) begin
                        lane_stall[lane] <= 1'b1;
                        access_request[lane] <= 1'b1;
                        state <= HISTOGRAM_TAKE;
                    end else if (branch_open) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    state <= READ;
                end
                HISTOGRAM_TAKE: begin
                    if (access_accept[lane]) begin
                        access_request <= 4'd0;
                        state <= HISTOGRAM_WAIT;
                    end
                end
                HISTOGRAM_WAIT: begin
                    if (access_done[lane]) begin
                        state <= READ;
                    end
                end
                READ: begin
                    branch <= 4'd0;
                    state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // ANSWER
    // No reset clears the acknowledge toggle or the read data, so that an answer stays true
    // through core_rst_n and a cleared toggle never passes for one. After the reset the toggle is
    // first set equal to the synchronized request without an access, so that a request left over
    // from before the reset is never carried out.
    assign settle = ~core_ready & (settle_count == 2'd2);

    always_ff @(posedge clk) begin
        if (settle || (state == READ)) begin
            acknowledge_toggle <= request_seen;
        end
        if ((state == READ) && !request_write) begin
            acknowledge_data <= read_value;
        end
    end

    assign access_write = request_write;
    assign access_address = request_address[7:0];
    assign access_write_data = request_write_data;

    // WRITES AND STROBES
    // Strobes and register writes take effect on the edge that enters ACCESS, so that a unit
    // has acted on a strobe before READ samples its result.
    logic write_strobe;

    assign write_strobe = start_access & request_write;

    // STROBES AND DROPOUT BIT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropout <= 1'b0;
            acquisition_start <= 1'b0;
            adjust_valid <= 1'b0;
            slip_valid <= 1'b0;
            nco_capture <= 1'b0;
        end else begin
            acquisition_start <= write_strobe & (request_address == ACQ_START) & request_write_data[0];
            adjust_valid <= write_strobe & (request_address == NCO_ADJUST);
            slip_valid <= write_strobe & (request_address == FRAME_SLIP);
            nco_capture <= start_access & ~request_write & (request_address == NCO_TIME);
            if (write_strobe && (request_address == CONTROL)) begin
                dropout <= request_write_data[0];
            end
        end
    end

    // STORAGE
    always_ff @(posedge storage_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_enable <= 1'b0;
            apply_enable <= 1'b0;
            acquisition_dwell <= 16'd4096;
            acquisition_rate_step <= 16'h0010;
            acquisition_bin_ticks <= 16'd205;
            period_hi <= 29'h0400_0000;
            period_lo <= 29'h1000_0000;
            recip_hi <= 18'd65536;
            recip_lo <= 18'd16384;
            core_ticks_hi <= 16'd3690;
            core_ticks_lo <= 16'd10240;
            adjust_value <= 32'd0;
            slip_value <= 12'd0;
            phase_shift <= 5'd20;
            period_shift <= 5'd31;
            window_guard <= 8'd16;
            pixel_offset <= '0;
        end else if (write_strobe) begin
            if (request_address == CONTROL) begin
                loop_enable <= request_write_data[1];
                apply_enable <= request_write_data[2];
            end
            if (request_address == ACQ_DWELL) begin
                acquisition_dwell <= request_write_data[15:0];
            end
            if (request_address == ACQ_RATE_STEP) begin
                acquisition_rate_step <= request_write_data[15:0];
            end
            if (request_address == ACQ_BIN_TICKS) begin
                acquisition_bin_ticks <= request_write_data[15:0];
            end
            if (request_address == PERIOD_HI) begin
                period_hi <= request_write_data[28:0];
            end
            if (request_address == PERIOD_LO) begin
                period_lo <= request_write_data[28:0];
            end
            if (request_address == RECIP_HI) begin
                recip_hi <= request_write_data[17:0];
            end
            if (request_address == RECIP_LO) begin
                recip_lo <= request_write_data[17:0];
            end
            if (request_address == CORE_TICKS_HI) begin
                core_ticks_hi <= request_write_data[15:0];
            end
            if (request_address == CORE_TICKS_LO) begin
                core_ticks_lo <= request_write_data[15:0];
            end
            if (request_address == NCO_ADJUST) begin
                adjust_value <= request_write_data;
            end
            if (request_address == LOOP_GAINS) begin
                phase_shift <= request_write_data[4:0];
                period_shift <= request_write_data[12:8];
            end
            if (request_address == WINDOW_GUARD) begin
                window_guard <= request_write_data[7:0];
            end
            if (request_address == FRAME_SLIP) begin
                slip_value <= request_write_data[11:0];
            end
            if (pixel_word) begin
                pixel_offset[request_address[5:4]][request_address[3:0]] <= request_write_data[9:0];
            end
        end
    end

    // READ MULTIPLEXER
    logic [15:0] metric_limited;
    logic [23:0] slot_value;

    assign metric_limited = result_metric[16] ? 16'hffff : result_metric[15:0];

    always_comb begin
        slot_value = 24'd0;
        for (int j = 0; j < 20; j++) begin
            if (slot_index == 5'(j)) begin
                slot_value = slot_count[j];
            end
        end
    end

    always_comb begin
        read_value = 32'd0;
        if (histogram_word) begin
            read_value = access_read_data[lane];
        end else if (pixel_word) begin
            read_value = {22'd0, pixel_offset[request_address[5:4]][request_address[3:0]]};
        end else if (late_word) begin
            read_value = {16'd0, late_count[request_address[1:0]]};
        end else if (discard_word) begin
            read_value = {16'd0, discard_count[request_address[1:0]]};
        end else if (slot_word) begin
            read_value = {8'd0, slot_value};
        end else begin
            case (request_address)
                CONTROL: read_value = {29'd0, apply_enable, loop_enable, dropout};
                STATUS: read_value = {27'd0, ring_writing, now_valid, acquisition_result_valid, acquisition_busy, dropout_active};
                ACQ_DWELL: read_value = {16'd0, acquisition_dwell};
                ACQ_RATE_STEP: read_value = {16'd0, acquisition_rate_step};
                ACQ_RESULT: read_value = {metric_limited, 2'd0, result_bin, 4'd0, result_hypothesis};
                ACQ_BIN_TICKS: read_value = {16'd0, acquisition_bin_ticks};
                PERIOD_HI: read_value = {3'd0, period_hi};
                PERIOD_LO: read_value = {3'd0, period_lo};
                RECIP_HI: read_value = {14'd0, recip_hi};
                RECIP_LO: read_value = {14'd0, recip_lo};
                CORE_TICKS_HI: read_value = {16'd0, core_ticks_hi};
                CORE_TICKS_LO: read_value = {16'd0, core_ticks_lo};
                NCO_TIME: read_value = {4'd0, capture_time};
                NCO_SYMBOL: read_value = {4'd0, capture_position, capture_symbol};
                NCO_PERIOD: read_value = {3'd0, nco_period};
                LOOP_GAINS: read_value = {19'd0, period_shift, 3'd0, phase_shift};
                WINDOW_GUARD: read_value = {24'd0, window_guard};
                RING_LATE: read_value = {16'd0, ring_late};
                RING_OVERRUN: read_value = {16'd0, ring_overrun};
                EXT_DROPPED: read_value = {16'd0, extrinsic_dropped};
                EXT_LENGTH_ERRORS: read_value = {16'd0, extrinsic_length_errors};
                default: read_value = 32'd0;
            endcase
        end
    end

endmodule
