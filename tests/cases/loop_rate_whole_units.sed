s/+ \$signed({{9{period_step\[31\]}}, period_step});/+ $signed({period_step[24:0], 16'd0});/
