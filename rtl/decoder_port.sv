// Decoder interface: symbol FIFO from the core to clk_hi and extrinsic FIFO back, with codeword tags.
module decoder_port (
    // DECODER SIDE
    input  logic        dec_clk,              // decoder always-on
    input  logic        decoder_clk,          // decoder branch
    input  logic        dec_rst_n,
    input  logic        dec_core_rst_n,       // core_rst_n, released on clk_hi
    output logic        dec_symbol_valid,
    input  logic        dec_symbol_ready,
    output logic [63:0] dec_symbol_data,
    output logic        dec_symbol_last,
    output logic [3:0]  dec_symbol_tag,
    input  logic        dec_extrinsic_valid,
    output logic        dec_extrinsic_ready,
    input  logic [31:0] dec_extrinsic_data,
    input  logic        dec_extrinsic_last,
    input  logic [3:0]  dec_extrinsic_tag,

    // CORE SIDE
    input  logic        core_clk,             // always-on branch
    input  logic        symbol_clk,           // ring branch
    input  logic        extrinsic_clk,        // detector branch
    input  logic        count_clk,            // registers branch
    input  logic        core_rst_n,
    input  logic        stream_valid,
    output logic        stream_ready,
    input  logic [63:0] stream_data,
    input  logic        stream_last,
    input  logic [1:0]  stream_buffer,
    output logic        extrinsic_valid,
    input  logic        extrinsic_stall,      // the detector keeps the word for another cycle
    output logic [31:0] extrinsic_data,
    output logic [11:0] extrinsic_position,
    output logic [1:0]  extrinsic_buffer,
    input  logic        extrinsic_drop,       // link dropout
    input  logic        stream_closed,        // dropout in effect, stream drained
    input  logic        detector_dropped,     // word for a buffer not held
    output logic [15:0] dropped_count,        // EXT_DROPPED
    output logic [15:0] length_error_count,   // EXT_LENGTH_ERRORS

    // BRANCH GATES
    output logic        decoder_quiet,        // decoder branch may stop
    output logic        symbol_core_busy,     // reset handshakes in progress on the core side
    output logic        extrinsic_core_busy
);

    localparam int DEPTH = 16;
    localparam logic [10:0] LAST_BEAT = 11'd1889;
    localparam logic [11:0] LAST_POSITION = 12'd3779;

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

    function automatic logic [15:0] count_to_gray(input logic [15:0] value);
        count_to_gray = value ^ (value >> 1);
    endfunction

    function automatic logic [15:0] count_from_gray(input logic [15:0] value);
        logic [15:0] result;
        result[15] = value[15];
        for (int i = 14; i >= 0; i--) begin
            result[i] = result[i + 1] ^ value[i];
        end
        count_from_gray = result;
    endfunction

    // Crossing pointer registers hold through their own side's reset and clear asynchronously
    // only when both sides are in reset.
    logic pointer_rst_n;

    assign pointer_rst_n = dec_rst_n | core_rst_n;

    // RESET HANDSHAKES
    // The two FIFOs have separate handshakes, so that the extrinsic port reopens while the
    // symbol side still pads a codeword after core_rst_n.
    logic symbol_dec_request;
    logic symbol_dec_done;
    logic symbol_dec_clear_pointer;
    logic symbol_dec_clear_synchronizer;
    logic symbol_dec_busy;
    logic symbol_core_request;
    logic symbol_core_done;
    logic symbol_core_clear_pointer;
    logic symbol_core_clear_synchronizer;
    logic extrinsic_dec_request;
    logic extrinsic_dec_done;
    logic extrinsic_dec_clear_pointer;
    logic extrinsic_dec_clear_synchronizer;
    logic extrinsic_dec_busy;
    logic extrinsic_core_request;
    logic extrinsic_core_done;
    logic extrinsic_core_clear_pointer;
    logic extrinsic_core_clear_synchronizer;
    logic [10:0] beat_count;

    reset_handshake u_symbol_dec_handshake (
        .clk                (dec_clk),
        .rst_n              (dec_rst_n),
        .far_request        (symbol_core_request),
        .far_done           (symbol_core_done),
        .done_allowed       (beat_count == 11'd0),
        .request            (symbol_dec_request),
        .done               (symbol_dec_done),
        .clear_pointer      (symbol_dec_clear_pointer),
        .clear_synchronizer (symbol_dec_clear_synchronizer),
        .busy               (symbol_dec_busy)
    );

    reset_handshake u_symbol_core_handshake (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .far_request        (symbol_dec_request),
        .far_done           (symbol_dec_done),
        .done_allowed       (1'b1),
        .request            (symbol_core_request),
        .done               (symbol_core_done),
        .clear_pointer      (symbol_core_clear_pointer),
        .clear_synchronizer (symbol_core_clear_synchronizer),
        .busy               (symbol_core_busy)
    );

    reset_handshake u_extrinsic_dec_handshake (
        .clk                (dec_clk),
        .rst_n              (dec_rst_n),
        .far_request        (extrinsic_core_request),
        .far_done           (extrinsic_core_done),
        .done_allowed       (1'b1),
        .request            (extrinsic_dec_request),
        .done               (extrinsic_dec_done),
        .clear_pointer      (extrinsic_dec_clear_pointer),
        .clear_synchronizer (extrinsic_dec_clear_synchronizer),
        .busy               (extrinsic_dec_busy)
    );

    reset_handshake u_extrinsic_core_handshake (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .far_request        (extrinsic_dec_request),
        .far_done           (extrinsic_dec_done),
        .done_allowed       (1'b1),
        .request            (extrinsic_core_request),
        .done               (extrinsic_core_done),
        .clear_pointer      (extrinsic_core_clear_pointer),
        .clear_synchronizer (extrinsic_core_clear_synchronizer),
        .busy               (extrinsic_core_busy)
    );

    // SYMBOL FIFO STORAGE
    logic [63:0] symbol_storage_data [DEPTH];
    logic        symbol_storage_last [DEPTH];
    logic [1:0]  symbol_storage_buffer [DEPTH];
    logic [4:0]  symbol_write_binary;
    logic [4:0]  symbol_write_gray;
    logic [4:0]  symbol_read_binary;
    logic [4:0]  symbol_read_gray;
    logic [4:0]  symbol_read_gray_seen;
    logic [4:0]  symbol_write_gray_seen;

    // SYMBOL WRITE SIDE
    // After dec_rst_n the ring may be inside a codeword whose first beats were lost, so the rest
    // of that codeword is taken and dropped up to its last beat.
    logic        symbol_take;
    logic        symbol_write;
    logic        at_boundary;
    logic        abandoning;
    logic [4:0]  symbol_occupancy;

    sync_cell #(
        .WIDTH (5)
    ) u_symbol_read_sync (
        .clk   (symbol_clk),
        .rst_n (core_rst_n),
        .clear (symbol_core_clear_synchronizer),
        .d     (symbol_read_gray),
        .q     (symbol_read_gray_seen)
    );

    assign symbol_take = stream_valid & stream_ready;
    assign symbol_write = symbol_take & ~abandoning & ~symbol_core_clear_pointer;
    assign symbol_occupancy = symbol_write_binary + 5'(symbol_write) - from_gray(symbol_read_gray_seen);

    always_ff @(posedge symbol_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            symbol_write_binary <= 5'd0;
            symbol_write_gray <= 5'd0;
        end else if (symbol_core_clear_pointer) begin
            symbol_write_binary <= 5'd0;
            symbol_write_gray <= 5'd0;
        end else if (symbol_write) begin
            symbol_write_binary <= symbol_write_binary + 5'd1;
            symbol_write_gray <= to_gray(symbol_write_binary + 5'd1);
        end
    end

    always_ff @(posedge symbol_clk) begin
        if (symbol_write) begin
            symbol_storage_data[symbol_write_binary[3:0]] <= stream_data;
            symbol_storage_last[symbol_write_binary[3:0]] <= stream_last;
            symbol_storage_buffer[symbol_write_binary[3:0]] <= stream_buffer;
        end
    end

    always_ff @(posedge symbol_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stream_ready <= 1'b0;
            at_boundary <= 1'b1;
            abandoning <= 1'b0;
        end else begin
            if (symbol_take) begin
                at_boundary <= stream_last;
            end
            if (symbol_core_clear_pointer && !at_boundary) begin
                abandoning <= 1'b1;
            end else if (symbol_take && stream_last) begin
                abandoning <= 1'b0;
            end
            if (symbol_core_busy) begin
                stream_ready <= 1'b0;
            end else if (abandoning) begin
                stream_ready <= 1'b1;
            end else begin
                stream_ready <= (symbol_occupancy <= 5'(DEPTH - 1));
            end
        end
    end

    // SYMBOL READ SIDE
    // A core reset in mid-codeword is seen here as a far request, which clears the pointers. The
    // read side then stops taking the FIFO and enters zero beats up to beat 1,890 before it lets
    // the handshake end. The pointers are also cleared at the end of this side's own handshake,
    // when the beat count is already zero after dec_rst_n.
    logic        symbol_head_valid;
    logic        padding;
    logic        enter;
    logic        enter_head;
    logic [63:0] entry_data;
    logic        entry_last;
    logic [3:0]  tag;
    logic        skid_valid;
    logic [63:0] skid_data;
    logic        skid_last;
    logic [3:0]  skid_tag;
    logic        load_output;

    sync_cell #(
        .WIDTH (5)
    ) u_symbol_write_sync (
        .clk   (decoder_clk),
        .rst_n (dec_rst_n),
        .clear (symbol_dec_clear_synchronizer),
        .d     (symbol_write_gray),
        .q     (symbol_write_gray_seen)
    );

    assign symbol_head_valid = (symbol_read_gray != symbol_write_gray_seen) & ~symbol_dec_busy;
    assign padding = symbol_dec_clear_pointer & (beat_count != 11'd0);
    assign enter_head = symbol_head_valid & ~skid_valid;
    assign enter = (padding | symbol_head_valid) & ~skid_valid;

    always_comb begin
        if (padding) begin
            entry_data = 64'd0;
            entry_last = (beat_count == LAST_BEAT);
        end else begin
            entry_data = symbol_storage_data[symbol_read_binary[3:0]];
            entry_last = symbol_storage_last[symbol_read_binary[3:0]];
        end
    end

    always_ff @(posedge decoder_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            symbol_read_binary <= 5'd0;
            symbol_read_gray <= 5'd0;
        end else if (symbol_dec_clear_pointer) begin
            symbol_read_binary <= 5'd0;
            symbol_read_gray <= 5'd0;
        end else if (enter_head) begin
            symbol_read_binary <= symbol_read_binary + 5'd1;
            symbol_read_gray <= to_gray(symbol_read_binary + 5'd1);
        end
    end

    always_ff @(posedge decoder_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            beat_count <= 11'd0;
            tag <= 4'd0;
        end else if (enter) begin
            if (entry_last) begin
                beat_count <= 11'd0;
                tag <= tag + 4'd1;
            end else begin
                beat_count <= beat_count + 11'd1;
            end
        end
    end

    // TAG TABLE
    // Each ring buffer has one entry, the tag of the codeword last sent from it. Any beat of a
    // codeword from the same buffer clears it, since the writer has then reused the buffer.
    logic [2:0]      table_valid;
    logic [2:0][3:0] table_tag;
    logic [1:0]      entry_buffer;

    assign entry_buffer = symbol_storage_buffer[symbol_read_binary[3:0]];

    always_ff @(posedge decoder_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            table_valid <= 3'd0;
            table_tag <= '0;
        end else if (symbol_dec_clear_pointer) begin
            table_valid <= 3'd0;
        end else if (enter_head) begin
            for (int b = 0; b < 3; b++) begin
                if (entry_buffer == 2'(b)) begin
                    table_valid[b] <= entry_last;
                    if (entry_last) begin
                        table_tag[b] <= tag;
                    end
                end
            end
        end
    end

    // PORT REGISTER AND SKID
    // dec_symbol_ready only enables the port register and the skid flag. The FIFO is taken from
    // flops alone: a beat enters while the skid is empty, and lands in the skid if the port
    // register is stalled in that cycle.
    assign load_output = ~dec_symbol_valid | dec_symbol_ready;

    always_ff @(posedge decoder_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            dec_symbol_valid <= 1'b0;
            dec_symbol_data <= 64'd0;
            dec_symbol_last <= 1'b0;
            dec_symbol_tag <= 4'd0;
            skid_valid <= 1'b0;
        end else if (load_output) begin
            if (skid_valid) begin
                dec_symbol_valid <= 1'b1;
                dec_symbol_data <= skid_data;
                dec_symbol_last <= skid_last;
                dec_symbol_tag <= skid_tag;
                skid_valid <= 1'b0;
            end else if (enter) begin
                dec_symbol_valid <= 1'b1;
                dec_symbol_data <= entry_data;
                dec_symbol_last <= entry_last;
                dec_symbol_tag <= tag;
            end else begin
                dec_symbol_valid <= 1'b0;
            end
        end else if (enter) begin
            skid_valid <= 1'b1;
        end
    end

    always_ff @(posedge decoder_clk) begin
        if (enter && !load_output) begin
            skid_data <= entry_data;
            skid_last <= entry_last;
            skid_tag <= tag;
        end
    end

    // EXTRINSIC INPUT REGISTER
    logic        extrinsic_input_valid;
    logic        extrinsic_input_ready;
    logic [31:0] extrinsic_input_data;
    logic        extrinsic_input_last;
    logic [3:0]  extrinsic_input_tag;
    logic        extrinsic_transfer;

    // Valid, ready and last are taken on the always-on clock, so that words in a dropout are
    // counted and the codeword position stays right. Tag and data stop with the branch.
    // A word taken in the last cycle before dec_rst_n is still seen here after the reset asserts,
    // so the busy handshake drops it and it is counted in EXT_DROPPED.
    always_ff @(posedge dec_clk or negedge dec_core_rst_n) begin
        if (!dec_core_rst_n) begin
            extrinsic_input_valid <= 1'b0;
            extrinsic_input_ready <= 1'b0;
        end else begin
            extrinsic_input_valid <= dec_extrinsic_valid;
            extrinsic_input_ready <= dec_extrinsic_ready;
        end
    end

    always_ff @(posedge dec_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            extrinsic_input_last <= 1'b0;
        end else begin
            extrinsic_input_last <= dec_extrinsic_last;
        end
    end

    always_ff @(posedge decoder_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            extrinsic_input_tag <= 4'd0;
        end else begin
            extrinsic_input_tag <= dec_extrinsic_tag;
        end
    end

    always_ff @(posedge decoder_clk) begin
        extrinsic_input_data <= dec_extrinsic_data;
    end

    assign extrinsic_transfer = extrinsic_input_valid & extrinsic_input_ready;

    // EXTRINSIC CLASSIFICATION
    logic [31:0] extrinsic_storage_data [DEPTH];
    logic [11:0] extrinsic_storage_position [DEPTH];
    logic [1:0]  extrinsic_storage_buffer [DEPTH];
    logic [4:0]  extrinsic_write_binary;
    logic [4:0]  extrinsic_write_gray;
    logic [4:0]  extrinsic_read_binary;
    logic [4:0]  extrinsic_read_gray;
    logic [4:0]  extrinsic_read_gray_seen;
    logic [4:0]  extrinsic_write_gray_seen;
    logic [4:0]  extrinsic_occupancy;
    logic [11:0] position;
    logic        drop_seen;
    logic [2:0]  tag_match;
    logic [1:0]  tag_buffer;
    logic        tag_known;
    logic        extrinsic_push;
    logic        extrinsic_drop_word;
    logic        length_error;

    sync_cell u_drop_sync (
        .clk   (dec_clk),
        .rst_n (dec_rst_n),
        .clear (1'b0),
        .d     (extrinsic_drop),
        .q     (drop_seen)
    );

    // DROP WINDOW
    // The drop starts with the synchronized request and ends two cycles after it, so that the
    // decoder branch, which opens one cycle after the request falls, has taken the data and tag
    // of the first word that is pushed again.
    logic drop_delay;
    logic drop_active;

    always_ff @(posedge dec_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            drop_delay <= 1'b0;
            drop_active <= 1'b0;
        end else begin
            drop_delay <= drop_seen;
            drop_active <= drop_seen | drop_delay;
        end
    end

    sync_cell #(
        .WIDTH (5)
    ) u_extrinsic_read_sync (
        .clk   (decoder_clk),
        .rst_n (dec_rst_n),
        .clear (extrinsic_dec_clear_synchronizer),
        .d     (extrinsic_read_gray),
        .q     (extrinsic_read_gray_seen)
    );

    assign extrinsic_occupancy = extrinsic_write_binary - from_gray(extrinsic_read_gray_seen);

    // The three entries hold distinct tags, so at most one matches.
    always_comb begin
        for (int b = 0; b < 3; b++) begin
            tag_match[b] = table_valid[b] & (table_tag[b] == extrinsic_input_tag);
        end
    end

    assign tag_known = |tag_match;
    assign tag_buffer = {tag_match[2], tag_match[1]};
    assign extrinsic_push = extrinsic_transfer & ~drop_active & (position <= LAST_POSITION) & tag_known & (extrinsic_occupancy < 5'(DEPTH)) & ~extrinsic_dec_busy;
    assign extrinsic_drop_word = extrinsic_transfer & ~extrinsic_push;
    assign length_error = extrinsic_transfer & extrinsic_input_last & (position != LAST_POSITION);

    // core_rst_n clears ready at once, so that no word is taken while the core side is in reset.
    // The handshake holds it low after the release until both sides restart.
    logic ready_rst_n;

    assign ready_rst_n = dec_rst_n & dec_core_rst_n;

    always_ff @(posedge dec_clk or negedge ready_rst_n) begin
        if (!ready_rst_n) begin
            dec_extrinsic_ready <= 1'b0;
        end else begin
            // Ready falls with three entries still free: the word in the input register, the one
            // that may be taken at the next edge and one for the synchronized read pointer's lag.
            dec_extrinsic_ready <= ~extrinsic_dec_busy & (drop_active | (extrinsic_occupancy < 5'(DEPTH - 3)));
        end
    end

    always_ff @(posedge dec_clk or negedge dec_rst_n) begin
        if (!dec_rst_n) begin
            position <= 12'd0;
        end else begin
            if (extrinsic_transfer && extrinsic_input_last) begin
                position <= 12'd0;
            end else if (extrinsic_transfer && (position != 12'hfff)) begin
                position <= position + 12'd1;
            end
        end
    end

    always_ff @(posedge decoder_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            extrinsic_write_binary <= 5'd0;
            extrinsic_write_gray <= 5'd0;
        end else if (extrinsic_dec_clear_pointer) begin
            extrinsic_write_binary <= 5'd0;
            extrinsic_write_gray <= 5'd0;
        end else if (extrinsic_push) begin
            extrinsic_write_binary <= extrinsic_write_binary + 5'd1;
            extrinsic_write_gray <= to_gray(extrinsic_write_binary + 5'd1);
        end
    end

    always_ff @(posedge decoder_clk) begin
        if (extrinsic_push) begin
            extrinsic_storage_data[extrinsic_write_binary[3:0]] <= extrinsic_input_data;
            extrinsic_storage_position[extrinsic_write_binary[3:0]] <= position;
            extrinsic_storage_buffer[extrinsic_write_binary[3:0]] <= tag_buffer;
        end
    end

    // DECODER SIDE COUNTS
    // EXT_DROPPED and EXT_LENGTH_ERRORS belong to the core, so their clk_hi halves are cleared by
    // core_rst_n alone and keep counting through dec_rst_n.
    logic [15:0] dec_dropped;
    logic [15:0] dec_dropped_gray;
    logic [15:0] dec_length_errors;
    logic [15:0] dec_length_errors_gray;

    always_ff @(posedge dec_clk or negedge dec_core_rst_n) begin
        if (!dec_core_rst_n) begin
            dec_dropped <= 16'd0;
            dec_dropped_gray <= 16'd0;
            dec_length_errors <= 16'd0;
            dec_length_errors_gray <= 16'd0;
        end else begin
            if (extrinsic_drop_word && (dec_dropped != 16'hffff)) begin
                dec_dropped <= dec_dropped + 16'd1;
                dec_dropped_gray <= count_to_gray(dec_dropped + 16'd1);
            end
            if (length_error && (dec_length_errors != 16'hffff)) begin
                dec_length_errors <= dec_length_errors + 16'd1;
                dec_length_errors_gray <= count_to_gray(dec_length_errors + 16'd1);
            end
        end
    end

    // EXTRINSIC READ SIDE
    logic extrinsic_pop;

    sync_cell #(
        .WIDTH (5)
    ) u_extrinsic_write_sync (
        .clk   (extrinsic_clk),
        .rst_n (core_rst_n),
        .clear (extrinsic_core_clear_synchronizer),
        .d     (extrinsic_write_gray),
        .q     (extrinsic_write_gray_seen)
    );

    assign extrinsic_pop = (extrinsic_read_gray != extrinsic_write_gray_seen) & ~extrinsic_core_busy & ~extrinsic_stall;

    always_ff @(posedge extrinsic_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            extrinsic_read_binary <= 5'd0;
            extrinsic_read_gray <= 5'd0;
        end else if (extrinsic_core_clear_pointer) begin
            extrinsic_read_binary <= 5'd0;
            extrinsic_read_gray <= 5'd0;
        end else if (extrinsic_pop) begin
            extrinsic_read_binary <= extrinsic_read_binary + 5'd1;
            extrinsic_read_gray <= to_gray(extrinsic_read_binary + 5'd1);
        end
    end

    always_ff @(posedge extrinsic_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            extrinsic_valid <= 1'b0;
            extrinsic_data <= 32'd0;
            extrinsic_position <= 12'd0;
            extrinsic_buffer <= 2'd0;
        end else if (!extrinsic_stall) begin
            extrinsic_valid <= extrinsic_pop;
            if (extrinsic_pop) begin
                extrinsic_data <= extrinsic_storage_data[extrinsic_read_binary[3:0]];
                extrinsic_position <= extrinsic_storage_position[extrinsic_read_binary[3:0]];
                extrinsic_buffer <= extrinsic_storage_buffer[extrinsic_read_binary[3:0]];
            end
        end
    end

    // CORE SIDE COUNTS
    logic [15:0] dropped_seen;
    logic [15:0] length_errors_seen;
    logic [15:0] core_dropped;
    logic [16:0] dropped_sum;

    sync_cell #(
        .WIDTH (16)
    ) u_dropped_sync (
        .clk   (count_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (dec_dropped_gray),
        .q     (dropped_seen)
    );

    sync_cell #(
        .WIDTH (16)
    ) u_length_error_sync (
        .clk   (count_clk),
        .rst_n (core_rst_n),
        .clear (1'b0),
        .d     (dec_length_errors_gray),
        .q     (length_errors_seen)
    );

    assign dropped_sum = {1'b0, count_from_gray(dropped_seen)} + {1'b0, core_dropped};

    always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_dropped <= 16'd0;
            dropped_count <= 16'd0;
            length_error_count <= 16'd0;
        end else begin
            if (detector_dropped && (core_dropped != 16'hffff)) begin
                core_dropped <= core_dropped + 16'd1;
            end
            if (dropped_sum[16]) begin
                dropped_count <= 16'hffff;
            end else begin
                dropped_count <= dropped_sum[15:0];
            end
            length_error_count <= count_from_gray(length_errors_seen);
        end
    end

    // DECODER BRANCH STOP
    // The branch may stop once the core has closed its stream, every symbol beat has left the
    // port, the extrinsic FIFO is empty as seen from its write side and no reset handshake runs.
    // The port registers then hold dec_symbol_valid low.
    logic closed_seen;

    sync_cell u_closed_sync (
        .clk   (dec_clk),
        .rst_n (dec_rst_n),
        .clear (1'b0),
        .d     (stream_closed),
        .q     (closed_seen)
    );

    assign decoder_quiet = closed_seen & drop_seen & drop_active
                         & ~dec_symbol_valid & ~skid_valid & (beat_count == 11'd0)
                         & (symbol_read_gray == symbol_write_gray_seen)
                         & (extrinsic_write_gray == extrinsic_read_gray_seen)
                         & ~symbol_dec_busy & ~extrinsic_dec_busy;

endmodule
