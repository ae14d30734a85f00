s/_address\[0\] == 1'(k % 2)/_address[10] == 1'(k % 2)/
s/_address\[10:1\])/_address[9:0])/
