s/period_adjust_next = PERIOD_ADJUST_MIN\[39:0\];/period_adjust_next = PERIOD_ADJUST_MIN[39:0] ^ 40'h02_0000_0000;/
