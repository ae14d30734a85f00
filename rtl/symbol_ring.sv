// Open-symbol window, three codeword buffers in SRAM, stream and detector readers.
module symbol_ring (
    input  logic                  clk,
    input  logic                  rst_n,

    // MAPPED EVENTS
    input  logic [3:0]            mapped_valid,
    input  logic [3:0][15:0]      mapped_symbol,
    input  logic [3:0][4:0]       mapped_slot,
    input  logic [3:0]            mapped_half,      // top bit of each mapped_fraction

    // CLOSURE
    input  logic [3:0]            head_valid,
    input  logic [3:0][17:0]      head_coarse,      // head_data[27:10] of each FIFO
    input  logic [17:0]           now,
    input  logic                  now_valid,
    input  logic [7:0]            window_guard,
    input  logic [27:0]           base_time,
    input  logic [15:0]           base_symbol,
    input  logic [11:0]           base_position,
    input  logic [17:0]           recip,
    input  logic                  base_valid,
    input  logic                  restart,          // first edge after the branch clock stopped
    input  logic                  prior_valid,      // old-rate mapping for times before a switch
    input  logic [27:0]           prior_until,
    input  logic [27:0]           prior_base,
    input  logic [15:0]           prior_symbol,
    input  logic [17:0]           prior_recip,
    input  logic                  abandon,

    // STREAM
    output logic                  stream_valid,
    input  logic                  stream_ready,
    output logic [63:0]           stream_data,
    output logic                  stream_last,
    output logic [1:0]            stream_buffer,

    // DETECTOR READ
    input  logic                  detector_read_valid,
    input  logic [1:0]            detector_read_buffer,
    input  logic [10:0]           detector_read_address,
    output logic [63:0]           detector_read_data,  // four cycles after the request, held until the next
    output logic [2:0]            detector_held,
    output logic [1:0]            detector_write_buffer,
    output logic                  detector_writing,
    output logic [10:0]           detector_write_word,  // next word the writer overwrites
    output logic [1:0]            detector_macro_busy,  // macros of the write buffer not to read next
    input  logic                  rate_low,

    // STATUS
    output logic [15:0]           late_count,
    output logic [15:0]           overrun_count,
    output logic                  writing,
    output logic                  busy               // a codeword waits or streams
);

    localparam int WINDOW_SYMBOLS = 32;
    localparam int WINDOW_BITS = $clog2(WINDOW_SYMBOLS);
    localparam int SLOTS = 16;
    localparam int LANES = 4;
    localparam int BUFFERS = 3;
    localparam logic [11:0] CODEWORD_SYMBOLS = 12'd3780;
    localparam logic [11:0] LAST_POSITION = 12'd3779;
    localparam logic [10:0] LAST_WORD = 11'd1889;
    localparam logic [2:0]  STREAM_DEPTH = 3'd4;

    typedef enum logic [2:0] {
        BUFFER_FREE,
        BUFFER_WRITING,
        BUFFER_WAITING,
        BUFFER_STREAMING,
        BUFFER_HELD
    } buffer_role_t;

    // SAFE SYMBOL

    logic                     sample_valid;
    logic [LANES-1:0]         sample_head_valid;
    logic [LANES-1:0][17:0]   sample_head;
    logic [17:0]              sample_guard_time;
    logic [LANES-1:0][17:0]   candidate;

    logic                     pair_valid;
    logic [17:0]              pair_earliest [2];

    logic                     safe_valid;
    logic [17:0]              safe_time;
    logic [27:0]              safe_base;
    logic [15:0]              safe_base_symbol;
    logic [17:0]              safe_recip;

    logic [27:0]              safe_lead;
    logic [17:0]              safe_lead_limited;
    logic                     distance_valid;
    logic signed [17:0]       safe_distance;
    logic [15:0]              distance_symbol;
    logic [17:0]              distance_recip;

    logic                     partial_valid;
    logic signed [24:0]       safe_partial [3];
    logic [15:0]              partial_symbol;

    logic signed [35:0]       safe_product;
    logic                     offset_valid;
    logic [9:0]               safe_offset;
    logic [15:0]              offset_symbol;

    logic                     symbol_valid;
    logic [15:0]              safe_symbol;
    logic [25:0]              unused_product_bits;

    // Across a stop of the branch clock every stage after the head sample keeps values taken before
    // it, which the safe stage would join with the live base. The first edge after the stop marks
    // them invalid, so the first safe symbol after a restart is taken wholly after it.

    // HEAD SAMPLE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_head_valid <= '0;
            sample_head <= '0;
            sample_guard_time <= 18'd0;
        end else begin
            sample_valid <= now_valid & base_valid;
            sample_head_valid <= head_valid;
            sample_head <= head_coarse;
            sample_guard_time <= now - {10'd0, window_guard};
        end
    end

    // EARLIEST LANE
    // Times wrap at 2^18 cycles, so the earlier of two is found from the sign of their difference.
    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            candidate[n] = sample_head_valid[n] ? sample_head[n] : sample_guard_time;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_earliest <= '{default: '0};
        end else begin
            pair_valid <= sample_valid & ~restart;
            pair_earliest[0] <= earlier(candidate[0], candidate[1]);
            pair_earliest[1] <= earlier(candidate[2], candidate[3]);
        end
    end

    // A safe time before a rate switch is mapped as its events are, at the old rate.
    logic [17:0] safe_earliest;
    logic [17:0] safe_prior_lead;
    logic        safe_use_prior;

    assign safe_earliest = earlier(pair_earliest[0], pair_earliest[1]);
    assign safe_prior_lead = safe_earliest - prior_until[27:10];
    assign safe_use_prior = prior_valid & safe_prior_lead[17];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            safe_valid <= 1'b0;
            safe_time <= 18'd0;
            safe_base <= 28'd0;
            safe_base_symbol <= 16'd0;
            safe_recip <= 18'd0;
        end else begin
            safe_valid <= pair_valid & base_valid & ~restart;
            safe_time <= safe_earliest;
            safe_base <= safe_use_prior ? prior_base : base_time;
            safe_base_symbol <= safe_use_prior ? prior_symbol : base_symbol;
            safe_recip <= safe_use_prior ? prior_recip : recip;
        end
    end

    // MAPPING OF THE SAFE TIME
    // The safe time may lie before the base, so the distance is signed and limited to 18 bits.
    assign safe_lead = {safe_time, 10'd0} - safe_base;

    always_comb begin
        if (!safe_lead[27] && safe_lead[26:17] != 10'd0) begin
            safe_lead_limited = 18'h1ffff;
        end else if (safe_lead[27] && safe_lead[26:17] != 10'h3ff) begin
            safe_lead_limited = 18'h20000;
        end else begin
            safe_lead_limited = safe_lead[17:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
            safe_distance <= 18'sd0;
            distance_symbol <= 16'd0;
            distance_recip <= 18'd0;
        end else begin
            distance_valid <= safe_valid & ~restart;
            safe_distance <= safe_lead_limited;
            distance_symbol <= safe_base_symbol;
            distance_recip <= safe_recip;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            safe_partial <= '{default: '0};
            partial_symbol <= 16'd0;
        end else begin
            partial_valid <= distance_valid & ~restart;
            for (int i = 0; i < 3; i++) begin
                safe_partial[i] <= safe_distance * $signed({1'b0, distance_recip[6*i +: 6]});
            end
            partial_symbol <= distance_symbol;
        end
    end

    assign safe_product = 36'(safe_partial[0]) + (36'(safe_partial[1]) <<< 6) + (36'(safe_partial[2]) <<< 12);
    assign unused_product_bits = safe_product[25:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
            safe_offset <= 10'd0;
            offset_symbol <= 16'd0;
        end else begin
            offset_valid <= partial_valid & ~restart;
            safe_offset <= safe_product[35:26];
            offset_symbol <= partial_symbol;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_valid <= 1'b0;
            safe_symbol <= 16'd0;
        end else begin
            symbol_valid <= offset_valid & base_valid & ~restart;
            safe_symbol <= offset_symbol + {{6{safe_offset[9]}}, safe_offset};
        end
    end

    // ---------------------------------------------------------------------------------------------
    // OPEN-SYMBOL WINDOW
    // ---------------------------------------------------------------------------------------------

    logic [LANES-1:0]         event_valid;
    logic [LANES-1:0][15:0]   event_symbol;
    logic [LANES-1:0][3:0]    event_slot;
    logic [LANES-1:0]         event_half;

    logic [LANES-1:0][15:0]   event_offset;
    logic [LANES-1:0]         event_inside;
    logic [LANES-1:0]         place_valid;
    logic [LANES-1:0]         place_oldest;     // for the oldest open symbol
    logic [LANES-1:0]         place_late;
    logic [LANES-1:0][WINDOW_BITS-1:0] place_row;
    logic [LANES-1:0][3:0]    place_slot;
    logic [LANES-1:0]         place_half;

    logic [15:0]              window_oldest;
    logic [WINDOW_BITS-1:0]   oldest_row;
    logic [WINDOW_SYMBOLS-1:0][2*SLOTS-1:0] window_codes;
    logic [WINDOW_SYMBOLS-1:0][2*SLOTS-1:0] window_next;
    logic                     close;
    logic                     resync;
    logic [15:0]              resync_symbol;
    logic [15:0]              lag_next;
    logic                     close_next;
    logic                     resync_next;

    logic [LANES-1:0]         hit_valid;
    logic [LANES-1:0][WINDOW_SYMBOLS-1:0] hit_row;
    logic [LANES-1:0][SLOTS-1:0] hit_slot;
    logic [LANES-1:0]         late_now;
    logic [2:0]               late_add;
    logic [16:0]              late_sum;

    logic                     closing_valid;
    logic [15:0]              closing_symbol;
    logic [2*SLOTS-1:0]       closing_codes;

    // EVENT ENTRY
    // Guard slots 16 to 19 are left out of the symbol.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= '0;
            event_symbol <= '0;
            event_slot <= '0;
            event_half <= '0;
        end else begin
            for (int n = 0; n < LANES; n++) begin
                event_valid[n] <= mapped_valid[n] & ~mapped_slot[n][4];
                event_symbol[n] <= mapped_symbol[n];
                event_slot[n] <= mapped_slot[n][3:0];
                event_half[n] <= mapped_half[n];
            end
        end
    end

    // WINDOW CHECK
    // The offset is taken from the oldest symbol of the next cycle, in which the event is placed.
    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            event_offset[n] = event_symbol[n] - window_oldest - {15'd0, close};
            event_inside[n] = event_offset[n] < 16'(WINDOW_SYMBOLS);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            place_valid <= '0;
            place_oldest <= '0;
            place_late <= '0;
            place_row <= '0;
            place_slot <= '0;
            place_half <= '0;
        end else begin
            for (int n = 0; n < LANES; n++) begin
                place_valid[n] <= event_valid[n] & event_inside[n] & ~resync;
                place_oldest[n] <= event_offset[n] == 16'd0;
                place_late[n] <= event_valid[n] & ~event_inside[n] & ~resync;
                place_row[n] <= event_symbol[n][WINDOW_BITS-1:0];
                place_slot[n] <= event_slot[n];
                place_half[n] <= event_half[n];
            end
        end
    end

    // CLOSURE AND RESYNCHRONIZATION
    // The close and resync flops are the last of the eight stages after the head sample, so a closure
    // uses a safe symbol eight cycles old. The lag is that of the next cycle's oldest open symbol.
    // A lag beyond 63 symbols either way (start-up, anchor) restarts the window just behind the safe
    // symbol, and so does the first safe symbol after the branch clock has stopped, at any lag.
    // Closing one symbol a cycle from the place of the stop would leave fresh events beyond the
    // window for hundreds of cycles.
    // The restart after a stop moves the window at once, without the resync flop, because the
    // first fresh events can reach the event stage one cycle later, and an event there in a resync
    // cycle is lost.
    logic        restart_pending;
    logic        restart_window;
    logic [15:0] behind_safe;

    assign lag_next = safe_symbol - window_oldest - {15'd0, close};
    assign close_next = symbol_valid & ~resync & ~restart_pending & (lag_next >= 16'd2) & (lag_next < 16'd64);
    assign resync_next = symbol_valid & ~resync & ~restart_pending
                       & (lag_next[15:6] != 10'd0) & (lag_next[15:6] != 10'h3ff);
    assign restart_window = symbol_valid & restart_pending;
    assign behind_safe = safe_symbol - 16'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close <= 1'b0;
            resync <= 1'b0;
            resync_symbol <= 16'd0;
            restart_pending <= 1'b0;
        end else begin
            close <= close_next;
            resync <= resync_next;
            resync_symbol <= behind_safe;
            restart_pending <= restart | (restart_pending & ~symbol_valid);
        end
    end

    assign oldest_row = window_oldest[WINDOW_BITS-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_oldest <= 16'd0;
        end else if (restart_window) begin
            window_oldest <= behind_safe;
        end else if (resync) begin
            window_oldest <= resync_symbol;
        end else if (close) begin
            window_oldest <= window_oldest + 16'd1;
        end
    end

    // CODE UPDATE
    // An event for the symbol closing in this cycle is late.
    always_comb begin
        for (int n = 0; n < LANES; n++) begin
            late_now[n] = place_valid[n] & place_oldest[n] & close;
            hit_valid[n] = place_valid[n] & ~late_now[n];
            hit_row[n] = hit_valid[n] ? WINDOW_SYMBOLS'(1) << place_row[n] : '0;
            hit_slot[n] = SLOTS'(1) << place_slot[n];
        end
    end

    always_comb begin
        for (int r = 0; r < WINDOW_SYMBOLS; r++) begin
            for (int j = 0; j < SLOTS; j++) begin
                window_next[r][2*j +: 2] = code_update(window_codes[r][2*j +: 2],
                    {hit_row[3][r] & hit_slot[3][j], hit_row[2][r] & hit_slot[2][j],
                     hit_row[1][r] & hit_slot[1][j], hit_row[0][r] & hit_slot[0][j]},
                    place_half);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_codes <= '0;
        end else begin
            for (int r = 0; r < WINDOW_SYMBOLS; r++) begin
                if (resync || restart_window || (close && oldest_row == WINDOW_BITS'(r))) begin
                    window_codes[r] <= '0;
                end else begin
                    window_codes[r] <= window_next[r];
                end
            end
        end
    end

    // CLOSING SYMBOL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            closing_valid <= 1'b0;
            closing_symbol <= 16'd0;
            closing_codes <= '0;
        end else begin
            closing_valid <= close & ~resync;
            closing_symbol <= window_oldest;
            closing_codes <= window_codes[oldest_row];
        end
    end

    // LATE COUNT
    always_comb begin
        late_add = 3'd0;
        for (int n = 0; n < LANES; n++) begin
            late_add = late_add + {2'd0, place_late[n] | late_now[n]};
        end
    end

    assign late_sum = {1'b0, late_count} + {14'd0, late_add};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= 16'd0;
        end else begin
            late_count <= late_sum[16] ? 16'hffff : late_sum[15:0];
        end
    end

    // CODEWORD POSITION

    logic                     offset_closing_valid;
    logic [11:0]              position_offset;      // closing symbol less base symbol, wrapped
    logic [11:0]              position_base;
    logic [2*SLOTS-1:0]       offset_codes;
    logic [15:0]              symbol_distance;
    logic [3:0]               unused_distance_bits;

    logic signed [13:0]       position_raw;
    logic signed [13:0]       position_above;
    logic signed [13:0]       position_below;
    logic [2:0]               unused_position_bits;
    logic                     position_valid;
    logic [11:0]              closing_position;
    logic [2*SLOTS-1:0]       position_codes;

    assign symbol_distance = closing_symbol - base_symbol;
    assign unused_distance_bits = symbol_distance[15:12];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_closing_valid <= 1'b0;
            position_offset <= 12'd0;
            position_base <= 12'd0;
            offset_codes <= '0;
        end else begin
            offset_closing_valid <= closing_valid;
            position_offset <= symbol_distance[11:0];
            position_base <= base_position;
            offset_codes <= closing_codes;
        end
    end

    // The offset is within 2,048 either way, so one correction by 3,780 brings the position into range.
    assign position_raw = $signed({2'b00, position_base}) + $signed({{2{position_offset[11]}}, position_offset});
    assign position_above = position_raw - $signed({2'b00, CODEWORD_SYMBOLS});
    assign position_below = position_raw + $signed({2'b00, CODEWORD_SYMBOLS});
    assign unused_position_bits = {position_above[12], position_below[13:12]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position_valid <= 1'b0;
            closing_position <= 12'd0;
            position_codes <= '0;
        end else begin
            position_valid <= offset_closing_valid;
            if (position_raw[13]) begin
                closing_position <= position_below[11:0];
            end else if (!position_above[13]) begin
                closing_position <= position_above[11:0];
            end else begin
                closing_position <= position_raw[11:0];
            end
            position_codes <= offset_codes;
        end
    end

    // WRITER

    buffer_role_t             role [BUFFERS];
    logic [1:0]               write_target;
    logic [11:0]              write_expected;
    logic [2*SLOTS-1:0]       write_low_codes;
    logic                     write_continue;
    logic                     write_start;
    logic [BUFFERS-1:0]       buffer_open;          // free, held, or being written
    logic [BUFFERS-1:0]       buffer_waiting;
    logic                     target_open;
    logic                     write_valid;
    logic [1:0]               write_buffer;
    logic [10:0]              write_address;
    logic [63:0]              write_data;
    logic                     overrun;
    logic                     stream_start;
    logic                     stream_finish;
    logic [1:0]               stream_pointer;
    logic                     stream_active;

    assign write_continue = position_valid & writing & ~abandon & (closing_position == write_expected);

    always_comb begin
        for (int b = 0; b < BUFFERS; b++) begin
            buffer_open[b] = (role[b] == BUFFER_FREE) | (role[b] == BUFFER_HELD) | (role[b] == BUFFER_WRITING);
            buffer_waiting[b] = role[b] == BUFFER_WAITING;
        end
    end

    assign target_open = |(buffer_open & (3'b001 << write_target));
    assign write_start = position_valid & ~write_continue & ~abandon & (closing_position == 12'd0)
                       & target_open;
    assign overrun = position_valid & ~write_continue & ~abandon & (closing_position == 12'd0)
                   & ~target_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing <= 1'b0;
            write_target <= 2'd0;
            write_expected <= 12'd0;
            write_low_codes <= '0;
        end else begin
            if (write_start) begin
                writing <= 1'b1;
                write_expected <= 12'd1;
                write_low_codes <= position_codes;
            end else if (write_continue) begin
                write_expected <= closing_position + 12'd1;
                if (!closing_position[0]) begin
                    write_low_codes <= position_codes;
                end
                if (closing_position == LAST_POSITION) begin
                    writing <= 1'b0;
                    write_target <= next_buffer(write_target);
                end
            end else if (abandon || position_valid) begin
                writing <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_buffer <= 2'd0;
            write_address <= 11'd0;
            write_data <= 64'd0;
        end else begin
            write_valid <= write_continue & closing_position[0];
            write_buffer <= write_target;
            write_address <= closing_position[11:1];
            write_data <= {position_codes, write_low_codes};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= 16'd0;
        end else if (overrun && overrun_count != 16'hffff) begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

    // BUFFER ROLES
    // A codeword that breaks off or meets an abandon frees its buffer. A held buffer is taken back
    // when the writer starts in it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            role <= '{default: BUFFER_FREE};
        end else begin
            for (int b = 0; b < BUFFERS; b++) begin
                if (write_start && write_target == 2'(b)) begin
                    role[b] <= BUFFER_WRITING;
                end else if (write_continue && write_target == 2'(b) && closing_position == LAST_POSITION) begin
                    role[b] <= BUFFER_WAITING;
                end else if (role[b] == BUFFER_WRITING && write_target == 2'(b) && !write_continue
                             && (abandon || position_valid)) begin
                    role[b] <= BUFFER_FREE;
                end else if (stream_start && stream_pointer == 2'(b)) begin
                    role[b] <= BUFFER_STREAMING;
                end else if (stream_finish && stream_pointer == 2'(b)) begin
                    role[b] <= BUFFER_HELD;
                end
            end
        end
    end

    // DETECTOR LIMITS
    // In low-rate mode a held buffer that the writer takes back stays readable ahead of the
    // writer, so that the detector can finish its codeword while the third one after it is
    // written. The detector keeps off the write buffer's words up to write_expected[11:1], and
    // off a macro that the writer uses in the cycle before its read, in that cycle or in the one
    // after, whose access would cut the read's two cycles short. A start writes word 0 next.
    logic [BUFFERS-1:0]       buffer_held;
    logic                     taken_held;
    logic                     start_possible;

    always_comb begin
        for (int b = 0; b < BUFFERS; b++) begin
            buffer_held[b] = role[b] == BUFFER_HELD;
            detector_held[b] = buffer_held[b] | ((role[b] == BUFFER_WRITING) & taken_held);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken_held <= 1'b0;
        end else if (write_start) begin
            taken_held <= rate_low & (|(buffer_held & (3'b001 << write_target)));
        end
    end

    assign start_possible = position_valid & (closing_position == 12'd0);
    assign detector_write_buffer = write_target;
    assign detector_writing = writing;
    assign detector_write_word = write_expected[11:1];
    assign detector_macro_busy[0] = (writing & ~write_expected[1]) | start_possible | (write_valid & ~write_address[0]);
    assign detector_macro_busy[1] = (writing & write_expected[1]) | (write_valid & write_address[0]);

    // STREAM READER

    logic                     read_issue;
    logic [10:0]              read_word;
    logic                     read_done;            // every word of the codeword issued
    logic                     read_valid;
    logic [10:0]              read_address;
    logic                     read_last;
    logic [2:0]               in_flight;
    logic [2:0]               fifo_count;
    logic [1:0]               fifo_write_pointer;
    logic [1:0]               fifo_read_pointer;
    logic [63:0]              fifo_data [STREAM_DEPTH];
    logic                     fifo_last [STREAM_DEPTH];
    logic [1:0]               fifo_buffer [STREAM_DEPTH];
    logic                     fifo_push;
    logic                     fifo_pop;
    logic [63:0]              stream_mux_data;

    logic                     stream_access_last;
    logic                     stream_capture_last;
    logic                     stream_data_last;
    logic                     stream_access_valid;
    logic                     stream_capture_valid;
    logic                     stream_data_valid;
    logic [2*BUFFERS-1:0]     stream_access_select;
    logic [2*BUFFERS-1:0]     stream_capture_select;
    logic [2*BUFFERS-1:0]     stream_data_select;

    assign stream_start = ~stream_active & (|(buffer_waiting & (3'b001 << stream_pointer)));
    assign fifo_pop = stream_valid & stream_ready;
    assign stream_finish = fifo_pop & stream_last;
    assign in_flight = {2'd0, read_valid} + {2'd0, stream_access_valid} + {2'd0, stream_capture_valid}
                     + {2'd0, stream_data_valid};
    // The entry that leaves the FIFO in this cycle is free before the word issued now arrives.
    assign read_issue = stream_active & ~read_done
                      & ((fifo_count + in_flight - {2'd0, fifo_pop}) < STREAM_DEPTH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_pointer <= 2'd0;
            read_word <= 11'd0;
            read_done <= 1'b0;
        end else begin
            if (stream_start) begin
                stream_active <= 1'b1;
                read_word <= 11'd0;
                read_done <= 1'b0;
            end else if (stream_finish) begin
                stream_active <= 1'b0;
                stream_pointer <= next_buffer(stream_pointer);
            end else if (read_issue) begin
                read_word <= read_word + 11'd1;
                read_done <= read_word == LAST_WORD;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_address <= 11'd0;
            read_last <= 1'b0;
        end else begin
            read_valid <= read_issue;
            read_address <= read_word;
            read_last <= read_word == LAST_WORD;
        end
    end

    // SRAM PAIRS

    logic [2*BUFFERS-1:0]     ram_write;
    logic [2*BUFFERS-1:0]     ram_stream;
    logic [2*BUFFERS-1:0]     ram_detector;
    logic [2*BUFFERS-1:0]     ram_select;
    logic [2*BUFFERS-1:0][9:0] ram_address;
    logic [2*BUFFERS-1:0][63:0] ram_read_data;
    logic [2*BUFFERS-1:0]     detector_access_select;
    logic [2*BUFFERS-1:0]     detector_capture_select;
    logic [2*BUFFERS-1:0]     detector_data_select;
    logic [63:0]              detector_mux_data;

    // Each pair has one role at a time, but for the detector reading ahead of the writer, which
    // keeps off the writer's macro. So at most one of the three requests reaches a macro.
    // Word bit 0 selects the macro, so that a stream of one word a cycle leaves each macro idle in
    // every other cycle, as its two-cycle read needs.
    always_comb begin
        for (int k = 0; k < 2*BUFFERS; k++) begin
            ram_write[k] = write_valid & (write_buffer == 2'(k / 2)) & (write_address[0] == 1'(k % 2));
            ram_stream[k] = read_valid & (stream_pointer == 2'(k / 2)) & (read_address[0] == 1'(k % 2));
            ram_detector[k] = detector_read_valid & (detector_read_buffer == 2'(k / 2))
                            & (detector_read_address[0] == 1'(k % 2)) & detector_held[k / 2];
            ram_select[k] = ram_write[k] | ram_stream[k] | ram_detector[k];
            ram_address[k] = ({10{ram_write[k]}} & write_address[10:1])
                           | ({10{ram_stream[k]}} & read_address[10:1])
                           | ({10{ram_detector[k]}} & detector_read_address[10:1]);
        end
    end

    generate
        for (genvar k = 0; k < 2*BUFFERS; k++) begin : g_ram
            ring_ram u_ring_ram (
                .clk        (clk),
                .rst_n      (rst_n),
                .select     (ram_select[k]),
                .write      (ram_write[k]),
                .address    (ram_address[k]),
                .write_data (write_data),
                .read_data  (ram_read_data[k])
            );
        end
    endgenerate

    // READ DATA RETURN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_access_valid <= 1'b0;
            stream_access_last <= 1'b0;
            stream_access_select <= '0;
            stream_capture_valid <= 1'b0;
            stream_capture_last <= 1'b0;
            stream_capture_select <= '0;
            stream_data_valid <= 1'b0;
            stream_data_last <= 1'b0;
            stream_data_select <= '0;
            detector_access_select <= '0;
            detector_capture_select <= '0;
            detector_data_select <= '0;
        end else begin
            stream_access_valid <= read_valid;
            stream_access_last <= read_last;
            stream_access_select <= ram_stream;
            stream_capture_valid <= stream_access_valid;
            stream_capture_last <= stream_access_last;
            stream_capture_select <= stream_access_select;
            stream_data_valid <= stream_capture_valid;
            stream_data_last <= stream_capture_last;
            stream_data_select <= stream_capture_select;
            detector_access_select <= ram_detector;
            detector_capture_select <= detector_access_select;
            detector_data_select <= detector_capture_select;
        end
    end

    always_comb begin
        stream_mux_data = 64'd0;
        detector_mux_data = 64'd0;
        for (int k = 0; k < 2*BUFFERS; k++) begin
            stream_mux_data = stream_mux_data | ({64{stream_data_select[k]}} & ram_read_data[k]);
            detector_mux_data = detector_mux_data | ({64{detector_data_select[k]}} & ram_read_data[k]);
        end
    end

    // The detector takes both symbols of a word from one read, so the word is held until the next.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detector_read_data <= 64'd0;
        end else if (detector_data_select != '0) begin
            detector_read_data <= detector_mux_data;
        end
    end

    // STREAM FIFO
    assign fifo_push = stream_data_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 2'd0;
            fifo_read_pointer <= 2'd0;
            fifo_count <= 3'd0;
        end else begin
            if (fifo_push) begin
                fifo_write_pointer <= fifo_write_pointer + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= fifo_read_pointer + 2'd1;
            end
            fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_data[fifo_write_pointer] <= stream_mux_data;
        end
    end

    // Last and buffer are reset so that they are never unknown beside a low valid.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_last <= '{default: 1'b0};
            fifo_buffer <= '{default: 2'd0};
        end else if (fifo_push) begin
            fifo_last[fifo_write_pointer] <= stream_data_last;
            fifo_buffer[fifo_write_pointer] <= stream_pointer;
        end
    end

    assign stream_valid = fifo_count != 3'd0;
    assign stream_data = fifo_data[fifo_read_pointer];
    assign stream_last = fifo_last[fifo_read_pointer];
    assign stream_buffer = fifo_buffer[fifo_read_pointer];

    // STATUS
    always_comb begin
        busy = stream_active;
        for (int b = 0; b < BUFFERS; b++) begin
            busy = busy | (role[b] == BUFFER_WAITING) | (role[b] == BUFFER_STREAMING);
        end
    end

    // ASSERTIONS
`ifndef SYNTHESIS
    // From a random start the first ring edges can come before the core reset synchronizer acts.
    bit reset_acted = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_acted <= 1'b1;
        end
    end

    // The slot mappers' proof compares mapped_symbol only on a valid beat.
    for (genvar n = 0; n < LANES; n++) begin : g_lane
        symbol_with_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
            place_valid[n] | place_late[n]
            |-> $past(mapped_valid[n], 2) && place_row[n] == $past(mapped_symbol[n][WINDOW_BITS-1:0], 2));
    end

    for (genvar k = 0; k < 2*BUFFERS; k++) begin : g_macro
        one_request: assert property (@(posedge clk) disable iff (!rst_n || !reset_acted)
            $onehot0({ram_write[k], ram_stream[k], ram_detector[k]}));
    end
`endif

    // FUNCTIONS

    function automatic logic [17:0] earlier(input logic [17:0] first, input logic [17:0] second);
        return (18'(first - second) >= 18'h20000) ? first : second;
    endfunction

    function automatic logic [1:0] next_buffer(input logic [1:0] buffer);
        return (buffer == 2'd2) ? 2'd0 : buffer + 2'd1;
    endfunction

    // One hit sets early or late by its half, and a second photon in a slot makes it several.
    function automatic logic [1:0] code_update(input logic [1:0] code, input logic [LANES-1:0] hits,
                                               input logic [LANES-1:0] halves);
        logic several;
        logic late;
        several = (hits[0] & hits[1]) | (hits[0] & hits[2]) | (hits[0] & hits[3])
                | (hits[1] & hits[2]) | (hits[1] & hits[3]) | (hits[2] & hits[3]) | (code != 2'd0);
        late = |(hits & halves);
        if (hits == '0) begin
            return code;
        end
        if (several) begin
            return 2'd3;
        end
        return late ? 2'd2 : 2'd1;
    endfunction

endmodule
