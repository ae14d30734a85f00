s/enable_held <= ~decoder_quiet;/enable_held <= 1'b1;/
