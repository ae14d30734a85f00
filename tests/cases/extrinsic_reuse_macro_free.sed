s/^    assign detector_macro_busy\[\([01]\)\] = .*/    assign detector_macro_busy[\1] = 1'b0;/
