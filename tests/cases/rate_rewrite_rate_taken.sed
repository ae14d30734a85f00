s/end else if (grid_low == rate_low) begin/end else begin/
