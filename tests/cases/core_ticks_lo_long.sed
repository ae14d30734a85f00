s/assign nominal_ticks = rate_low ? core_ticks_lo : core_ticks_hi;/assign nominal_ticks = rate_low ? 16'd12800 : core_ticks_hi;/
