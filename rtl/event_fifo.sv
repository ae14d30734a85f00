// Ingress FIFO of one lane, tdc_clk to the core clock, 16 events in flops with Gray pointers.
module event_fifo (
    // TDC SIDE
    input  logic        tdc_clk,             // tdc always-on
    input  logic        write_clk,           // ingress write branch
    input  logic        tdc_rst_n,
    input  logic        tdc_core_rst_n,      // core_rst_n, released on tdc_clk
    input  logic        tdc_valid,
    output logic        tdc_ready,
    input  logic [31:0] tdc_data,
    output logic        accepted,            // an event was taken at the port last cycle
    output logic [15:0] discard_count,       // tdc_clk domain, static outside a dropout
    output logic        write_quiet,         // write branch may stop

    // CORE SIDE
    input  logic        core_clk,            // always-on branch
    input  logic        read_clk,            // ingress branch
    input  logic        core_rst_n,
    output logic        head_valid,
    output logic [31:0] head_data,
    input  logic        pop,
    output logic        empty,
    input  logic        discard_request,
    output logic        discard_acknowledge,
    output logic        read_busy            // reset handshake in progress on the core side
);

    localparam int DEPTH = 16;

    function automatic logic [4:0] to_gray(input logic [4:0] value);
        to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [4:0] from_gray(input logic [4:0] value);
        logic [4:0] result;
        result[4] = value[4];
        for (int i = 3; i >= 0; i--) begin
            result[i] = result[i + 1] ^ value[i];
        end
        from_gray = result;
    endfunction

    logic [31:0] storage [DEPTH];

    // The pointer registers that cross hold their value through their own side's reset, so they
    // are cleared asynchronously only when both sides are in reset.
    logic pointer_rst_n;

    assign pointer_rst_n = tdc_rst_n | core_rst_n;

    // RESET HANDSHAKE
    logic tdc_request;
    logic tdc_done;
    logic tdc_clear_pointer;
    logic tdc_clear_synchronizer;
    logic tdc_busy;
    logic core_request;
    logic core_done;
    logic core_clear_pointer;
    logic core_clear_synchronizer;
    logic core_busy;

    reset_handshake u_tdc_handshake (
        .clk                (tdc_clk),
        .rst_n              (tdc_rst_n),
        .far_request        (core_request),
        .far_done           (core_done),
        .done_allowed       (1'b1),
        .request            (tdc_request),
        .done               (tdc_done),
        .clear_pointer      (tdc_clear_pointer),
        .clear_synchronizer (tdc_clear_synchronizer),
        .busy               (tdc_busy)
    );

    reset_handshake u_core_handshake (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .far_request        (tdc_request),
        .far_done           (tdc_done),
        .done_allowed       (1'b1),
        .request            (core_request),
        .done               (core_done),
        .clear_pointer      (core_clear_pointer),
        .clear_synchronizer (core_clear_synchronizer),
        .busy               (core_busy)
    );

    // INPUT REGISTER
    logic        input_valid;
    logic        input_ready;
    logic        input_discard;
    logic [31:0] input_data;
    logic        discarding;
    logic        transfer;

    always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
        if (!tdc_rst_n) begin
            input_valid <= 1'b0;
            input_ready <= 1'b0;
            input_discard <= 1'b0;
        end else begin
            input_valid <= tdc_valid;
            input_ready <= tdc_ready;
            input_discard <= discarding;
        end
    end

    always_ff @(posedge write_clk) begin
        input_data <= tdc_data;
    end

    assign transfer = input_valid & input_ready;
    assign accepted = transfer;

    // WRITE SIDE
    logic [4:0] write_binary;
    logic [4:0] write_gray;
    logic [4:0] read_binary;
    logic [4:0] read_gray;
    logic [4:0] read_gray_seen;
    logic [4:0] write_gray_seen;
    logic [4:0] occupancy;
    logic       write_enable;

    sync_cell #(
        .WIDTH (5)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (tdc_rst_n),
        .clear (tdc_clear_synchronizer),
        .d     (read_gray),
        .q     (read_gray_seen)
    );

    assign write_enable = transfer & ~input_discard & ~tdc_busy;
    assign occupancy = write_binary - from_gray(read_gray_seen);

    always_ff @(posedge write_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (tdc_clear_pointer) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
        end else if (write_enable) begin
            write_binary <= write_binary + 5'd1;
            write_gray <= to_gray(write_binary + 5'd1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_enable) begin
            storage[write_binary[3:0]] <= input_data;
        end
    end

    // READY AND DISCARD
    // Ready needs three free entries because two accepted events may still be on their way to
    // the storage when it is seen. An event taken while discarding is flagged at the port, so it
    // is dropped even if the discard ends before it reaches the storage.
    logic discard_seen;
    logic discard_flagged;

    sync_cell u_discard_sync (
        .clk   (tdc_clk),
        .rst_n (tdc_rst_n),
        .clear (1'b0),
        .d     (discard_request),
        .q     (discard_seen)
    );

    // READY
    // core_rst_n clears ready at once, so that no event is taken while the core side is in reset.
    // The handshake holds it low after the release until both sides restart.
    logic ready_rst_n;

    assign ready_rst_n = tdc_rst_n & tdc_core_rst_n;

    always_ff @(posedge tdc_clk or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            tdc_ready <= 1'b0;
        end else if (tdc_busy) begin
            tdc_ready <= 1'b0;
        end else if (discard_seen) begin
            tdc_ready <= 1'b1;
        end else begin
            tdc_ready <= (occupancy <= 5'(DEPTH - 3));
        end
    end

    // DISCARD
    always_ff @(posedge tdc_clk or negedge tdc_rst_n) begin
        if (!tdc_rst_n) begin
            discarding <= 1'b0;
            discard_flagged <= 1'b0;
            discard_count <= 16'd0;
        end else begin
            discarding <= discard_seen & ~tdc_busy;
            discard_flagged <= input_discard;
            if (transfer && input_discard && (discard_count != 16'hffff)) begin
                discard_count <= discard_count + 16'd1;
            end
        end
    end

    // WRITE BRANCH STOP
    // The write branch may stop once the discard is seen, every event in the input register is
    // flagged for discard and the write side sees the FIFO empty. The data register then holds
    // nothing that will be written, and the read pointer no longer moves.
    assign write_quiet = discard_seen & discarding & input_discard & (write_gray == read_gray_seen) & ~tdc_busy;

    // READ SIDE
    sync_cell #(
        .WIDTH (5)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (core_rst_n),
        .clear (core_clear_synchronizer),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    assign read_busy = core_busy;
    assign empty = (read_gray == write_gray_seen);
    assign head_valid = ~empty & ~core_busy;
    assign head_data = storage[read_binary[3:0]];

    always_ff @(posedge read_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (core_clear_pointer) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (pop && head_valid) begin
            read_binary <= read_binary + 5'd1;
            read_gray <= to_gray(read_binary + 5'd1);
        end
    end

    // DISCARD ACKNOWLEDGE
    sync_cell u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (discard_flagged),
        .q     (discard_acknowledge)
    );

endmodule
