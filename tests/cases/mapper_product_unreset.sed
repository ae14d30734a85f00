/^ *product_symbol <= 16'd0;$/d
/^ *product_symbol <= partial_symbol;$/d
/^ *\/\/ SYMBOL AND SLOT$/i\
    always_ff @(posedge clk) begin\
        product_symbol <= partial_symbol;\
    end\

