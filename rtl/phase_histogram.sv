// Fine-phase histogram of one lane, counted by read-modify-write in a two-port SRAM.
module phase_histogram (
    input  logic        clk,
    input  logic        rst_n,

    // MAPPED EVENTS
    input  logic        mapped_valid,
    input  logic [3:0]  mapped_pixel,
    input  logic [5:0]  mapped_fraction,

    // REGISTER ACCESS
    input  logic        access_request,
    input  logic        access_write,
    input  logic [7:0]  access_address,
    input  logic [31:0] access_write_data,
    output logic        access_accept,
    output logic        access_done,
    output logic [31:0] access_read_data,

    output logic        busy
);

    logic        access_held;               // taken, until done and the request falls
    logic        access_take;
    logic        access_in_flight;
    logic [31:0] access_data;
    logic [1:0]  unused_fraction_bits;

    logic        stage1_valid;
    logic        stage1_access;
    logic        stage1_write;
    logic [7:0]  stage1_address;
    logic        stage2_valid;
    logic        stage2_access;
    logic        stage2_write;
    logic [7:0]  stage2_address;
    logic        stage3_valid;
    logic        stage3_access;
    logic        stage3_write;
    logic [7:0]  stage3_address;
    logic [31:0] stage3_data;
    logic        forward_recent1;
    logic        forward_recent2;

    logic        recent1_valid;
    logic [7:0]  recent1_address;
    logic [31:0] recent1_count;
    logic [31:0] recent2_count;

    logic        read_enable;
    logic [31:0] read_data;
    logic        write_enable;
    logic [31:0] count;
    logic [31:0] updated_count;

    assign unused_fraction_bits = mapped_fraction[1:0];

    // ACCESS HANDSHAKE
    // An access takes the first cycle without an event. The next one is taken only after the
    // request has fallen and the last access has left the pipeline.
    assign access_in_flight = stage1_access | stage2_access | stage3_access;
    assign access_take = access_request & ~access_held & ~mapped_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_held <= 1'b0;
            access_accept <= 1'b0;
        end else begin
            access_held <= access_take | (access_held & (access_request | access_in_flight));
            access_accept <= access_take;
        end
    end

    // INPUT STAGE
    // The address takes the register bus only in the cycle that takes an access, whose request
    // follows the synchronized toggle while the bus is held. Otherwise it keeps its value, so that
    // no flop samples the bus outside that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_access <= 1'b0;
            stage1_write <= 1'b0;
            stage1_address <= 8'd0;
        end else begin
            stage1_valid <= mapped_valid | access_take;
            stage1_access <= access_take;
            stage1_write <= access_take & access_write;
            if (mapped_valid) begin
                stage1_address <= {mapped_pixel, mapped_fraction[5:2]};
            end else if (access_take) begin
                stage1_address <= access_address;
            end
        end
    end

    // SRAM READ
    // The read is dropped when the op two stages ahead writes the same word in this cycle, because
    // the macro must not read and write one address at one edge. That op's count is forwarded.
    assign read_enable = stage1_valid & ~stage1_write & ~(stage3_valid & (stage3_address == stage1_address));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_access <= 1'b0;
            stage2_write <= 1'b0;
            stage2_address <= 8'd0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_access <= stage1_access;
            stage2_write <= stage1_write;
            stage2_address <= stage1_address;
        end
    end

    // DATA REGISTER AND FORWARDING MATCH
    // The two ops ahead of an op write after its read, so their counts replace the SRAM data, the
    // nearer one first. The address matches are taken a stage early.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_access <= 1'b0;
            stage3_write <= 1'b0;
            stage3_address <= 8'd0;
            stage3_data <= 32'd0;
            forward_recent1 <= 1'b0;
            forward_recent2 <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_access <= stage2_access;
            stage3_write <= stage2_write;
            stage3_address <= stage2_address;
            stage3_data <= read_data;
            forward_recent1 <= stage3_valid & (stage3_address == stage2_address);
            forward_recent2 <= recent1_valid & (recent1_address == stage2_address);
        end
    end

    // UPDATE AND WRITE
    always_comb begin
        if (forward_recent1) begin
            count = recent1_count;
        end else if (forward_recent2) begin
            count = recent2_count;
        end else begin
            count = stage3_data;
        end
    end

    always_comb begin
        if (!stage3_access) begin
            updated_count = count + 32'd1;
        end else if (stage3_write) begin
            updated_count = access_data;
        end else begin
            updated_count = count;
        end
    end

    assign write_enable = stage3_valid & (~stage3_access | stage3_write);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent1_valid <= 1'b0;
            recent1_address <= 8'd0;
            recent1_count <= 32'd0;
            recent2_count <= 32'd0;
        end else begin
            recent1_valid <= stage3_valid;
            recent1_address <= stage3_address;
            recent1_count <= updated_count;
            recent2_count <= recent1_count;
        end
    end

    // ACCESS DATA
    // One register carries the write data from the take to the update and then the count that a
    // read returns, since a single access is in flight at a time.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_data <= 32'd0;
            access_done <= 1'b0;
        end else begin
            if (access_take) begin
                access_data <= access_write_data;
            end else if (stage3_valid & stage3_access & ~stage3_write) begin
                access_data <= count;
            end
            access_done <= stage3_valid & stage3_access;
        end
    end

    assign access_read_data = access_data;
    assign busy = stage1_valid | stage2_valid | stage3_valid;

    histogram_ram u_histogram_ram (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (stage1_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (stage3_address),
        .write_data    (updated_count)
    );

endmodule
