s/^    always_ff @(posedge clk) begin$/    always_ff @(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            acknowledge_toggle <= 1'b0;\n            acknowledge_data <= 32'd0;\n        end else begin/
s/^            acknowledge_data <= read_value;$/&\n        end/
