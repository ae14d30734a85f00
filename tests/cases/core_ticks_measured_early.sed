s/^\( *\)measure_start <= now_cycles;$/&\n\1measured <= 1'b1;/
