/The abandon holds from the request until the dropout ends/,/starts while the stream reader/d
s/ring_abandon <= dropout_request | (state != RUN);/ring_abandon <= 1'b0;/
/^ *ABANDON: begin$/a\
                    ring_abandon <= 1'b1;
