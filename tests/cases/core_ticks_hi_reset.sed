s/core_ticks_hi <= 16'd3690;/core_ticks_hi <= 16'd3277;/
