s/^\( *assign extrinsic_stall = \)word_used/\11'b0 \& word_used/
