s/switching = ~on_lo | on_hi | ~grid_seen;/switching = ~on_lo | on_hi;/
s/switching = ~on_hi | on_lo | grid_seen;/switching = ~on_hi | on_lo;/
