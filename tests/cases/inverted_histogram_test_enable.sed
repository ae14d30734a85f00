/clock_gate u_gate_histogram (/,/);/s/\.test_enable (scan_en)/.test_enable (~scan_en)/
