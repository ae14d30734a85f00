// AHB-Lite slave with the hclk registers, clock presence, and the request handshake to the core.
module ahb_slave (
    input  logic        hclk,
    input  logic        hresetn,              // raw pin, for the bus input registers
    input  logic        rst_n,                // synchronized hresetn

    // AHB-LITE
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic        htrans_transfer,      // htrans bit 1, NONSEQ or SEQ
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // CLOCK SWITCH
    input  logic        divided_hi,
    input  logic        divided_lo,
    input  logic        enable_hi,
    input  logic        enable_lo,
    output logic        rate_select,          // 1 selects clk_lo
    input  logic        grid_low,             // core domain, the NCO's grid on the low rate

    // CORE REQUEST
    input  logic        core_rst_n,           // raw pin
    input  logic        core_reset_n,         // synchronized core_rst_n
    input  logic        core_ready,           // core domain
    output logic        request_toggle,
    output logic [10:0] request_address,      // word address, haddr[12:2]
    output logic        request_write,
    output logic [31:0] request_write_data,
    input  logic        acknowledge_toggle,   // core domain
    input  logic [31:0] acknowledge_data      // core domain, stable once the toggle is seen
);

    localparam logic [31:0] ID_VALUE = 32'h5353_5901;
    localparam logic [5:0] PRESENCE_CYCLES = 6'd63;
    localparam logic [5:0] CORE_TIMEOUT = 6'd59;

    // BUS INPUT REGISTERS
    // The phase flag runs from the raw hresetn, so that an address phase in the first cycle after
    // reset is held until the synchronized logic can take it. The master drives IDLE during
    // reset, so the asynchronous release meets the flag already at its reset value. Address,
    // direction and size load only with an accepted address phase, because the next address
    // phase sits on the bus during the wait states of this one.
    logic        phase_q;
    logic [15:0] address_q;
    logic        write_q;
    logic [2:0]  size_q;
    logic [31:0] write_data_q;
    logic        address_phase;
    logic        take;
    logic        hold_phase;

    assign address_phase = hsel & htrans_transfer & hready;
    assign hold_phase = phase_q & ~take;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase_q <= 1'b0;
        end else if (!hold_phase) begin
            phase_q <= address_phase;
        end
    end

    always_ff @(posedge hclk) begin
        if (address_phase && !hold_phase) begin
            address_q <= haddr;
            write_q <= hwrite;
            size_q <= hsize;
        end
        write_data_q <= hwdata;
    end

    // READY
    // AHB-Lite wants HREADYOUT high in reset and for idle transfers, so the wait state of a
    // transfer is started from the raw address phase. Its decode of hsel, htrans and hready is
    // the only logic ahead of the bus input registers.
    logic finish;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hreadyout <= 1'b1;
        end else if (address_phase) begin
            hreadyout <= 1'b0;
        end else if (finish) begin
            hreadyout <= 1'b1;
        end
    end

    // CLOCK PRESENCE
    // A clock counts as present while its divided toggle changed within the last 64 cycles. The
    // timers start full, so that a clock is trusted until 64 cycles pass without a toggle.
    logic [1:0] divided_seen;
    logic [1:0] divided_previous;
    logic [1:0][5:0] presence_timer;
    logic       hi_present;
    logic       lo_present;

    sync_cell #(
        .WIDTH (2)
    ) u_divided_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     ({divided_lo, divided_hi}),
        .q     (divided_seen)
    );

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            divided_previous <= 2'd0;
            presence_timer <= {PRESENCE_CYCLES, PRESENCE_CYCLES};
        end else begin
            divided_previous <= divided_seen;
            for (int c = 0; c < 2; c++) begin
                if (divided_seen[c] != divided_previous[c]) begin
                    presence_timer[c] <= PRESENCE_CYCLES;
                end else if (presence_timer[c] != 6'd0) begin
                    presence_timer[c] <= presence_timer[c] - 6'd1;
                end
            end
        end
    end

    assign hi_present = (presence_timer[0] != 6'd0);
    assign lo_present = (presence_timer[1] != 6'd0);

    // SWITCH STATUS
    // A switch runs until both chains have changed and the NCO's grid has settled on the new rate.
    logic [1:0] chain_seen;
    logic       on_hi;
    logic       on_lo;
    logic       grid_seen;
    logic       switching;

    sync_cell #(
        .WIDTH (2)
    ) u_chain_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     ({enable_lo, enable_hi}),
        .q     (chain_seen)
    );

    assign on_hi = chain_seen[0];
    assign on_lo = chain_seen[1];

    sync_cell u_grid_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (grid_low),
        .q     (grid_seen)
    );

    always_comb begin
        if (rate_select) begin
            switching = ~on_lo | on_hi | ~grid_seen;
        end else begin
            switching = ~on_hi | on_lo | grid_seen;
        end
    end

    // CORE HANDSHAKE STATUS
    // An access that meets core_rst_n ends with ERROR, unless the core had answered it, since
    // the reset clears neither the acknowledge toggle nor its data. One that starts after the
    // reset pin is released waits for the core to report ready, so that it can follow the reset
    // at once.
    logic acknowledge_seen;
    logic core_ready_seen;
    logic core_running;
    logic outstanding;

    sync_cell u_core_reset_seen (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (core_rst_n),
        .q     (core_running)
    );

    sync_cell u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (acknowledge_toggle),
        .q     (acknowledge_seen)
    );

    sync_cell u_core_ready_sync (
        .clk   (hclk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (core_ready),
        .q     (core_ready_seen)
    );

    assign outstanding = (acknowledge_seen != request_toggle);

    // DECODE
    logic        word_access;
    logic        local_id;
    logic        local_rate;
    logic        local_status;
    logic [10:0] core_word;
    logic        core_mapped;
    logic        core_clock_present;

    assign word_access = (size_q == 3'd2) & (address_q[1:0] == 2'd0);
    assign local_id = (address_q[15:2] == 14'd0);
    assign local_rate = (address_q[15:2] == 14'd1);
    assign local_status = (address_q[15:2] == 14'd2);
    assign core_word = address_q[12:2];

    always_comb begin
        core_mapped = 1'b0;
        if (address_q[15:13] == 3'd0) begin
            if ((core_word >= 11'h040) && (core_word <= 11'h073) && (core_word != 11'h047) && (core_word != 11'h053)) begin
                core_mapped = 1'b1;
            end else if ((core_word == 11'h078) || (core_word == 11'h079)) begin
                core_mapped = 1'b1;
            end else if ((core_word >= 11'h080) && (core_word <= 11'h0bf)) begin
                core_mapped = 1'b1;
            end else if (core_word >= 11'h400) begin
                core_mapped = 1'b1;
            end
        end
    end

    assign core_clock_present = rate_select ? lo_present : hi_present;

    // ACCESS SEQUENCE
    typedef enum logic [1:0] {
        IDLE,
        CORE_ISSUE,
        CORE_WAIT,
        ERROR_FIRST
    } state_t;

    state_t     state;
    logic       alive;
    logic [5:0] wait_count;
    logic       timeout;
    logic       local_access;
    logic       take_local;
    logic       take_core;
    logic       take_error;
    logic       issue;
    logic       core_done;
    logic       core_error;
    logic       rate_write;
    logic       status_write;
    logic       rate_bit;
    logic       refused;

    assign take = alive & (state == IDLE);
    assign timeout = (wait_count == CORE_TIMEOUT);
    assign local_access = local_id | local_rate | local_status;
    assign take_local = take & phase_q & word_access & local_access;
    assign take_core = take & phase_q & word_access & ~local_access & core_mapped;
    assign take_error = take & phase_q & ~take_local & ~take_core;
    assign issue = (state == CORE_ISSUE) & core_running & core_clock_present & core_ready_seen & ~timeout & ~outstanding;
    assign core_done = (state == CORE_WAIT) & ~outstanding;
    assign finish = take_local | core_done | (state == ERROR_FIRST);

    always_comb begin
        core_error = 1'b0;
        if (state == CORE_ISSUE) begin
            core_error = ~core_running | ~core_clock_present | timeout;
        end else if (state == CORE_WAIT) begin
            core_error = outstanding & (~core_running | ~core_ready_seen | timeout);
        end
    end

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            alive <= 1'b0;
            wait_count <= 6'd0;
            hresp <= 1'b0;
            rate_write <= 1'b0;
            status_write <= 1'b0;
        end else begin
            alive <= 1'b1;
            hresp <= take_error | core_error | (state == ERROR_FIRST);
            rate_write <= take_local & write_q & local_rate;
            status_write <= take_local & write_q & local_status;
            if (state == IDLE) begin
                wait_count <= 6'd0;
            end else begin
                wait_count <= wait_count + 6'd1;
            end
            case (state)
                IDLE: begin
                    if (take_error) begin
                        state <= ERROR_FIRST;
                    end else if (take_core) begin
                        state <= CORE_ISSUE;
                    end
                end
                CORE_ISSUE: begin
                    if (core_error) begin
                        state <= ERROR_FIRST;
                    end else if (issue) begin
                        state <= CORE_WAIT;
                    end
                end
                CORE_WAIT: begin
                    if (core_done) begin
                        state <= IDLE;
                    end else if (core_error) begin
                        state <= ERROR_FIRST;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // REQUEST TOGGLE
    // The toggle holds through hresetn alone and clears only while the core is in reset too. A
    // toggle cleared by hresetn alone looked like a new request to the core, which then carried
    // out the last access a second time.
    logic toggle_rst_n;

    assign toggle_rst_n = rst_n | core_reset_n;

    always_ff @(posedge hclk or negedge toggle_rst_n) begin
        if (!toggle_rst_n) begin
            request_toggle <= 1'b0;
        end else if (issue) begin
            request_toggle <= ~request_toggle;
        end
    end

    // READ DATA
    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            hrdata <= 32'd0;
        end else if ((take_local || core_done) && write_q) begin
            hrdata <= 32'd0;
        end else if (core_done) begin
            hrdata <= acknowledge_data;
        end else if (take_local && local_id) begin
            hrdata <= ID_VALUE;
        end else if (take_local && local_rate) begin
            hrdata <= {31'd0, rate_bit};
        end else if (take_local) begin
            hrdata <= {23'd0, refused, 3'd0, switching | (rate_bit != rate_select), on_lo, on_hi, lo_present, hi_present};
        end
    end

    // The payload holds from the request until the next one, so the core reads it as a static
    // value once it has seen the toggle.
    always_ff @(posedge hclk) begin
        if (issue) begin
            request_address <= core_word;
            request_write <= write_q;
            request_write_data <= write_data_q;
        end
    end

    // HCLK REGISTERS
    // A write lands on the edge that ends its data phase, by when hwdata has been registered.
    logic requested_clock_present;

    assign requested_clock_present = write_data_q[0] ? lo_present : hi_present;

    always_ff @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            rate_bit <= 1'b0;
            rate_select <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (rate_write) begin
                if (requested_clock_present) begin
                    rate_bit <= write_data_q[0];
                end else begin
                    refused <= 1'b1;
                end
            end else if (status_write && write_data_q[8]) begin
                refused <= 1'b0;
            end
            if (!switching) begin
                rate_select <= rate_bit;
            end
        end
    end

endmodule
