/end else if (measure_count == EARLY_CYCLES && early_off) begin/,/measured <= 1'b1;/d
s/core_ticks <= measured_other ? core_ticks_other : nominal_ticks;/core_ticks <= rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;/
/core_ticks_other <= core_ticks;/d
s/assign nominal_ticks = rate_low ? core_ticks_lo : core_ticks_hi;/assign nominal_ticks = rate_low ? CORE_TICKS_LO : CORE_TICKS_HI;/
