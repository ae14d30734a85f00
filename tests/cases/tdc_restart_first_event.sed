s/^    assign step = settled ? {7'd0, wanted != 8'd0} : wanted;$/    assign step = 8'd0;/
s/^            time_valid <= settled;$/            time_valid <= loaded;/
