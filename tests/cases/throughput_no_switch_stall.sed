s/(lane_stall\[\([0-3]\)\] | switch_busy)/(lane_stall[\1])/
