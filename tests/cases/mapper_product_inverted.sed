s/^\( *product_symbol <= \)partial_symbol;$/\1partial_symbol ^ 16'h0001;/
