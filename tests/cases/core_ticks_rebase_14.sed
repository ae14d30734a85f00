s/end else if (reach15) begin/end else if (1'b0) begin/
