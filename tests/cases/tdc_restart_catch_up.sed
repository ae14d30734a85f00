s/^\( *\)assign measure_advance = now_cycles - measure_start;$/\1assign measure_advance = 16'(now) - measure_start;/
s/^\( *\)measure_start <= now_cycles;$/\1measure_start <= 16'(now);/
