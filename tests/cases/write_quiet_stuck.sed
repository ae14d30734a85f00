s/(write_quiet != 4'hf)/((write_quiet \& 4'b1101) != 4'hf)/
