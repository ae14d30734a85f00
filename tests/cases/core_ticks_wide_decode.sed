s/end else if ((core_word == 11'h078) || (core_word == 11'h079)) begin/end else if ((core_word >= 11'h077) \&\& (core_word <= 11'h07a)) begin/
