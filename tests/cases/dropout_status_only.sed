/^                RUN: begin$/,/^                end$/s/if (dropout_request) begin/if (1'b0) begin/
s/^            ring_abandon <= dropout_request | (state != RUN);$/            ring_abandon <= (state != RUN);/
s/^            dropout_active <= (state == CLOSED) & dropout_request;$/            dropout_active <= dropout_request;/
