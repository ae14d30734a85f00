/end else if (measure_count == EARLY_CYCLES && early_off) begin/,/core_ticks <= early_ticks;/d
s/core_ticks <= core_ticks_other;/core_ticks <= rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;/
/core_ticks_other <= core_ticks;/d
