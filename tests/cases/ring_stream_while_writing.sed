s/^\( *buffer_waiting\[b\] = \)\(role\[b\] == BUFFER_WAITING\);$/\1(\2) | (role[b] == BUFFER_WRITING);/
