s/^\( *[a-z]*_valid <= .*\) & ~restart;$/\1;/
s/ & ~resync & ~restart_pending & (lag_next/ \& ~resync \& (lag_next/
s/^\( *\)& (restart_pending | ((lag_next\[15:6\] != 10'd0) & (lag_next\[15:6\] != 10'h3ff)));$/\1\& (lag_next[15:6] != 10'd0) \& (lag_next[15:6] != 10'h3ff);/
