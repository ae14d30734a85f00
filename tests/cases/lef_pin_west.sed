/^  PIN dec_symbol_valid$/,/^  END dec_symbol_valid$/{
  s/RECT  *[0-9.]*  *\([0-9.]*\)  *[0-9.]*  *\([0-9.]*\) ;/RECT  0 \1 0.72 \2 ;/
}
