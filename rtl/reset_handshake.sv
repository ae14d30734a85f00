// One side of the reset handshake of a dual-clock FIFO.
module reset_handshake (
    input  logic clk,
    input  logic rst_n,              // this side's synchronized reset
    input  logic far_request,        // far side's request flop
    input  logic far_done,           // far side's done flop
    input  logic done_allowed,       // this side may answer a far request now

    output logic request,            // this side was reset, far side must clear
    output logic done,               // far request seen and this side cleared
    output logic clear_pointer,      // clear this side's pointer registers
    output logic clear_synchronizer, // clear this side's copy of the far pointer
    output logic busy                // no transfer at this side's port
);

    logic far_request_seen;
    logic far_done_seen;

    sync_cell u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (far_request),
        .q     (far_request_seen)
    );

    sync_cell u_done_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (1'b0),
        .d     (far_done),
        .q     (far_done_seen)
    );

    // OWN REQUEST
    // The request is set by this side's reset and holds until the far side reports done, which
    // stretches a short reset over a far clock that is stopped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b1;
        end else if (far_done_seen) begin
            request <= 1'b0;
        end
    end

    // ANSWER TO THE FAR SIDE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= far_request_seen & (done | done_allowed);
        end
    end

    // The held pointer register is cleared only once the far side has cleared, because until
    // then the far side may still be reading it.
    assign clear_pointer = far_request_seen | (request & far_done_seen);
    assign clear_synchronizer = far_request_seen | request;
    assign busy = request | far_done_seen | far_request_seen | done;

endmodule
