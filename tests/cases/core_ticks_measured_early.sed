s/^\( *\)measure_start <= now;$/&\n\1measured <= 1'b1;/
