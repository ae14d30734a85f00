/clock_gate u_gate_ingress (/,/);/s/\.test_enable (scan_en)/.test_enable (~scan_en)/
