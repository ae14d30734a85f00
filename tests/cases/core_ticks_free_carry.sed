s/free_high <= free_high_next;/free_high <= free_high;/
