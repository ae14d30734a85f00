// Maps one event a cycle of one lane onto symbol, slot and slot fraction.
module slot_mapper (
    input  logic             clk,
    input  logic             rst_n,

    // FIFO HEAD
    input  logic             head_valid,
    input  logic [31:0]      head_data,        // pixel 31:28, coarse 27:10, fine 9:0
    output logic             pop,

    // CONTROL
    input  logic             lane_stall,       // no pop this cycle
    input  logic             discard,          // pop and drop, uncounted
    input  logic [15:0][9:0] pixel_offset,     // ticks, indexed by pixel

    // NCO
    input  logic [27:0]      base_time,        // this mapper's copy of B_int
    input  logic [15:0]      base_symbol,
    input  logic [17:0]      recip,
    input  logic             base_valid,
    input  logic             prior_valid,      // old-rate mapping for events before a switch
    input  logic [27:0]      prior_until,
    input  logic [27:0]      prior_base,
    input  logic [15:0]      prior_symbol,
    input  logic [17:0]      prior_recip,

    // MAPPED EVENT
    output logic             mapped_valid,
    output logic [15:0]      mapped_symbol,
    output logic [4:0]       mapped_slot,
    output logic [5:0]       mapped_fraction,
    output logic [3:0]       mapped_pixel,

    output logic [15:0]      late_count,
    output logic             busy
);

    logic        take;
    logic [27:0] prior_lead;                   // event time less the switch time
    logic        use_prior;

    logic        entry_valid;
    logic        entry_base_valid;
    logic [27:0] entry_time;
    logic [3:0]  entry_pixel;
    logic [9:0]  entry_offset;
    logic [27:0] entry_base;
    logic [15:0] entry_symbol;
    logic [17:0] entry_recip;

    logic [27:0] distance;
    logic [27:0] distance_shifted;             // distance + 65,536, so that the multiply is unsigned
    logic        distance_drop;
    logic        distance_valid;
    logic        distance_dropped;
    logic [17:0] distance_ticks;
    logic [3:0]  distance_pixel;
    logic [15:0] distance_symbol;
    logic [17:0] distance_recip;

    logic        partial_valid;
    logic        partial_dropped;
    logic [23:0] partial_low;                  // shifted distance times recip bits 5:0
    logic [23:0] partial_middle;               // times bits 11:6
    logic [23:0] partial_high;                 // times bits 17:12
    logic [17:0] partial_recip;
    logic [3:0]  partial_pixel;
    logic [15:0] partial_symbol;

    logic [36:0] product;                      // signed, distance times recip
    logic        product_valid;
    logic        product_dropped;
    logic [6:0]  product_offset;               // signed symbol offset
    logic [15:0] product_position;
    logic [3:0]  product_pixel;
    logic [15:0] product_symbol;

    logic [18:0] slot_scaled;                  // position * 5, the slot position * 20 >> 2
    logic [15:0] late_next;
    logic [9:0]  unused_product_bits;
    logic [7:0]  unused_slot_bits;

    // ENTRY
    assign pop = head_valid & ~lane_stall;
    assign take = pop & ~discard;
    assign prior_lead = head_data[27:0] - prior_until;
    assign use_prior = prior_valid & prior_lead[27];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry_base_valid <= 1'b0;
            entry_time <= 28'd0;
            entry_pixel <= 4'd0;
            entry_offset <= 10'd0;
            entry_base <= 28'd0;
            entry_symbol <= 16'd0;
            entry_recip <= 18'd0;
        end else begin
            entry_valid <= take;
            entry_base_valid <= base_valid;
            entry_time <= head_data[27:0];
            entry_pixel <= head_data[31:28];
            entry_offset <= pixel_offset[head_data[31:28]];
            entry_base <= use_prior ? prior_base : base_time;
            entry_symbol <= use_prior ? prior_symbol : base_symbol;
            entry_recip <= use_prior ? prior_recip : recip;
        end
    end

    // DISTANCE FROM BASE
    // Events up to 65,536 ticks before the base still map, to a negative symbol offset. That
    // keeps the FIFO backlog of a low-rate lane through a switch to high rate, when the base
    // moves 46,080 ticks later.
    assign distance = entry_time + {18'd0, entry_offset} - entry_base;
    assign distance_shifted = distance + 28'd65536;
    assign distance_drop = (|distance_shifted[27:18]) | ~entry_base_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            distance_valid <= 1'b0;
            distance_dropped <= 1'b0;
            distance_ticks <= 18'd0;
            distance_pixel <= 4'd0;
            distance_symbol <= 16'd0;
            distance_recip <= 18'd0;
        end else begin
            distance_valid <= entry_valid;
            distance_dropped <= distance_drop;
            distance_ticks <= distance_shifted[17:0];
            distance_pixel <= entry_pixel;
            distance_symbol <= entry_symbol;
            distance_recip <= entry_recip;
        end
    end

    // PARTIAL PRODUCTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid <= 1'b0;
            partial_dropped <= 1'b0;
            partial_low <= 24'd0;
            partial_middle <= 24'd0;
            partial_high <= 24'd0;
            partial_recip <= 18'd0;
            partial_pixel <= 4'd0;
            partial_symbol <= 16'd0;
        end else begin
            partial_valid <= distance_valid;
            partial_dropped <= distance_dropped;
            partial_low <= distance_ticks * distance_recip[5:0];
            partial_middle <= distance_ticks * distance_recip[11:6];
            partial_high <= distance_ticks * distance_recip[17:12];
            partial_recip <= distance_recip;
            partial_pixel <= distance_pixel;
            partial_symbol <= distance_symbol;
        end
    end

    // PRODUCT SUM
    assign product = {13'd0, partial_low} + {7'd0, partial_middle, 6'd0} + {1'd0, partial_high, 12'd0} - {3'd0, partial_recip, 16'd0};
    assign unused_product_bits = product[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_dropped <= 1'b0;
            product_offset <= 7'd0;
            product_position <= 16'd0;
            product_pixel <= 4'd0;
            product_symbol <= 16'd0;
        end else begin
            product_valid <= partial_valid;
            product_dropped <= partial_dropped | ~((&product[36:32]) | ~(|product[36:32]));
            product_offset <= product[32:26];
            product_position <= product[25:10];
            product_pixel <= partial_pixel;
            product_symbol <= partial_symbol;
        end
    end

    // SYMBOL AND SLOT
    assign slot_scaled = {1'b0, product_position, 2'd0} + {3'd0, product_position};
    assign unused_slot_bits = slot_scaled[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mapped_valid <= 1'b0;
            mapped_symbol <= 16'd0;
            mapped_slot <= 5'd0;
            mapped_fraction <= 6'd0;
            mapped_pixel <= 4'd0;
        end else begin
            mapped_valid <= product_valid & ~product_dropped;
            mapped_symbol <= product_symbol + {{9{product_offset[6]}}, product_offset};
            mapped_slot <= slot_scaled[18:14];
            mapped_fraction <= slot_scaled[13:8];
            mapped_pixel <= product_pixel;
        end
    end

    // LATE COUNT
    assign late_next = late_count + {15'd0, product_valid & product_dropped};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_count <= 16'd0;
        end else if (late_count != 16'hffff) begin
            late_count <= late_next;
        end
    end

    assign busy = entry_valid | distance_valid | partial_valid | product_valid | mapped_valid;

endmodule
