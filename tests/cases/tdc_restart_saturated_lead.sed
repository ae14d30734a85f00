s/^                lane_lead\[n\] = 8'hff;$/                lane_lead[n] = 8'hfe;/
