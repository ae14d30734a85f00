s/^\( *event_valid\[n\] <= \)mapped_valid\[n\] & \(~mapped_slot\[n\]\[4\];\)$/\1\2/
