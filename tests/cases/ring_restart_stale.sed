s/^\( *[a-z]*_valid <= .*\) & ~restart;$/\1;/
s/ & ~resync & ~restart_pending & (lag_next/ \& ~resync \& (lag_next/
s/^\( *assign resync_next = symbol_valid & ~resync\) & ~restart_pending$/\1/
s/^\( *assign restart_window = \)symbol_valid & restart_pending;$/\11'b0;/
