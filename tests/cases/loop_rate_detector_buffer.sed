s/& (detector_read_address\[0\] == 1'(k % 2)) & detector_held\[k \/ 2\];/\& (detector_read_address[0] == 1'(k % 2)) \& detector_held[k \/ 2] \& (k \/ 2 != 1);/
