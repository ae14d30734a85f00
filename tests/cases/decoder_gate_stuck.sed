s/decoder_gate_enable <= ~decoder_quiet;/decoder_gate_enable <= 1'b1;/
