s/tdc_ready <= (occupancy <= 5'(DEPTH - 3));/tdc_ready <= 1'b1;/
