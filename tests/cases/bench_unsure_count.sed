/^    codeword_start_symbol.push_back(found);$/i\
    if (found >= 0) begin : unsure_count\
      int unsure;\
      unsure = 0;\
      for (longint s = found; s < found + CODEWORD_SYMBOLS; s++) if (model.symbol_unsure(s)) unsure++;\
      note($sformatf("codeword %0d unsure symbols %0d of %0d", codewords_received, unsure, CODEWORD_SYMBOLS));\
    end
