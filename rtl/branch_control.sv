// Link dropout sequence, clock gate enables of the core branches and the core's rate flag.
module branch_control (
    input  logic       clk,                  // always-on branch
    input  logic       rst_n,

    // DROPOUT
    input  logic       dropout_request,      // CONTROL bit 0
    input  logic [3:0] discard_acknowledge,
    input  logic [3:0] fifo_empty,
    input  logic [3:0] mapper_busy,
    input  logic [3:0] histogram_busy,
    input  logic       detector_busy,
    input  logic       ring_busy,            // a codeword waits or streams
    output logic       discard_request,      // to the tdc side of every lane
    output logic       drain,                // mappers pop and drop
    output logic       ring_abandon,
    output logic       extrinsic_drop,
    output logic       dropout_active,       // STATUS bit 0

    // GATES
    input  logic       acquisition_busy,
    input  logic [3:0] access_pending,       // ingress, ring, histogram, acquisition
    input  logic [3:0] ingress_busy,         // FIFO reset handshakes, core side
    input  logic       symbol_busy,
    input  logic       extrinsic_busy,
    input  logic       loop_busy,
    input  logic       flywheel,
    input  logic       register_access,      // request seen or access running
    input  logic       core_ready,
    output logic       ingress_gate_enable,
    output logic       ring_gate_enable,
    output logic       ring_restart,         // first ring edge after its gate was shut
    output logic       histogram_gate_enable,
    output logic       acquisition_gate_enable,
    output logic       detector_gate_enable,
    output logic       loop_gate_enable,
    output logic       registers_gate_enable,
    output logic       registers_ready,      // registers branch has run long enough to read

    // RATE
    input  logic       clock_on_lo,          // clock switch, clk_lo chain enable
    input  logic       grid_low,             // the NCO's grid has settled on the low rate
    output logic       rate_low
);

    localparam logic [4:0] FLUSH_CYCLES = 5'd16;
    localparam logic [1:0] HOLD_CYCLES = 2'd3;

    typedef enum logic [2:0] {
        RUN,
        REQUEST,
        DRAIN,
        FLUSH,
        ABANDON,
        STREAM,
        CLOSED
    } state_t;

    state_t     state;
    logic [4:0] flush_count;

    // DROPOUT SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RUN;
            flush_count <= 5'd0;
            ring_abandon <= 1'b0;
        end else begin
            // The abandon holds from the request until the dropout ends, so that no codeword
            // starts while the stream reader finishes the complete ones.
            ring_abandon <= dropout_request | (state != RUN);
            case (state)
                RUN: begin
                    if (dropout_request) begin
                        state <= REQUEST;
                    end
                end
                REQUEST: begin
                    if (!dropout_request) begin
                        state <= ABANDON;
                    end else if (discard_acknowledge == 4'hf) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    flush_count <= FLUSH_CYCLES;
                    if (!dropout_request) begin
                        state <= ABANDON;
                    end else if (fifo_empty == 4'hf) begin
                        state <= FLUSH;
                    end
                end
                FLUSH: begin
                    if (flush_count != 5'd0) begin
                        flush_count <= flush_count - 5'd1;
                    end
                    if (!dropout_request) begin
                        state <= ABANDON;
                    end else if ((flush_count == 5'd0) && (mapper_busy == 4'd0) && (histogram_busy == 4'd0) && !detector_busy) begin
                        state <= ABANDON;
                    end
                end
                ABANDON: begin
                    if (dropout_request) begin
                        state <= STREAM;
                    end else begin
                        state <= RUN;
                    end
                end
                STREAM: begin
                    if (!dropout_request) begin
                        state <= RUN;
                    end else if (!ring_busy) begin
                        state <= CLOSED;
                    end
                end
                CLOSED: begin
                    if (!dropout_request) begin
                        state <= RUN;
                    end
                end
                default: begin
                    state <= RUN;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discard_request <= 1'b0;
            drain <= 1'b0;
            extrinsic_drop <= 1'b0;
            dropout_active <= 1'b0;
        end else begin
            discard_request <= dropout_request & (state != RUN);
            drain <= (state == DRAIN) | (state == FLUSH);
            extrinsic_drop <= dropout_request & (state != RUN);
            dropout_active <= (state == CLOSED) & dropout_request;
        end
    end

    // RATE
    // The rate flag is taken one cycle after its synchronizer, so that the loop branch is open
    // for the cycle in which the NCO rescales the period correction. A new rate waits until the
    // NCO's grid has settled on the last one.
    logic rate_seen;
    logic rate_pending;

    sync_cell u_rate_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (clock_on_lo),
        .q     (rate_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_low <= 1'b0;
        end else if (grid_low == rate_low) begin
            rate_low <= rate_seen;
        end
    end

    assign rate_pending = rate_seen ^ rate_low;

    // GATE ENABLES
    // Each enable stays high for four cycles after its last reason ends, so that a pipeline in
    // the branch can finish. A reset handshake of a FIFO whose core side lies in a branch keeps
    // that branch open, so that its pointers clear with the clock running.
    logic            closed;
    logic [6:0]      reason;
    logic [6:0]      open_next;
    logic [6:0][1:0] hold;
    logic            acquisition_enable_held;

    assign closed = (state == CLOSED);
    assign reason[0] = ~closed | access_pending[0] | (ingress_busy != 4'd0);
    assign reason[1] = ~closed | ring_busy | access_pending[1] | symbol_busy;
    assign reason[2] = ~closed | access_pending[2];
    assign reason[3] = acquisition_busy | access_pending[3];
    assign reason[4] = ~closed | extrinsic_busy;
    assign reason[5] = ~closed | loop_busy | flywheel | rate_pending;
    assign reason[6] = ~closed | register_access | ~core_ready;

    always_comb begin
        for (int b = 0; b < 7; b++) begin
            open_next[b] = reason[b] | (hold[b] != 2'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold <= '0;
        end else begin
            for (int b = 0; b < 7; b++) begin
                if (reason[b]) begin
                    hold[b] <= HOLD_CYCLES;
                end else if (hold[b] != 2'd0) begin
                    hold[b] <= hold[b] - 2'd1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_gate_enable <= 1'b1;
            ring_gate_enable <= 1'b1;
            ring_restart <= 1'b0;
            histogram_gate_enable <= 1'b1;
            acquisition_enable_held <= 1'b0;
            detector_gate_enable <= 1'b1;
            loop_gate_enable <= 1'b1;
            registers_gate_enable <= 1'b1;
        end else begin
            ingress_gate_enable <= open_next[0];
            ring_gate_enable <= open_next[1];
            ring_restart <= open_next[1] & ~ring_gate_enable;
            histogram_gate_enable <= open_next[2];
            acquisition_enable_held <= open_next[3];
            detector_gate_enable <= open_next[4];
            loop_gate_enable <= open_next[5];
            registers_gate_enable <= open_next[6];
        end
    end

    // The acquisition gate is open while the reset is asserted, so the bank takes the reset at the
    // first clock edge even where its asynchronous reset input has not changed since power-up, as
    // in a simulation from random state in which the reset synchronizer starts low.
    assign acquisition_gate_enable = acquisition_enable_held | ~rst_n;

    // REGISTERS BRANCH READY
    // An access waits until the registers branch has had three edges, by when the decoder counts
    // in it have passed their synchronizers again.
    logic [1:0] registers_open_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            registers_open_count <= 2'd0;
        end else if (!registers_gate_enable) begin
            registers_open_count <= 2'd0;
        end else if (registers_open_count != 2'd3) begin
            registers_open_count <= registers_open_count + 2'd1;
        end
    end

    assign registers_ready = registers_gate_enable & (registers_open_count == 2'd3);

endmodule
