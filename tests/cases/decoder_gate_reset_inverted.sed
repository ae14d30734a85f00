s/assign decoder_gate_enable = enable_held | ~rst_n;/assign decoder_gate_enable = enable_held | rst_n;/
