s/^            detector_held\[b\] = buffer_held\[b\] | ((role\[b\] == BUFFER_WRITING) \& taken_held);$/            detector_held[b] = buffer_held[b];/
