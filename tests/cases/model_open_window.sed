/^    function void mark_unsure(event_t item, mapping_t result, longint symbol);$/i\
    function void mark_open_pending();\
      foreach (pending[i]) begin\
        segment_t segment;\
        mapping_t result;\
        longint symbol;\
        if (cycle_in_open_window(pending[i].accept_cycle) && segment_for(pending[i].accept_cycle, segment))\
          if (map_with(segment, pending[i], result, symbol)) unsure_symbol[symbol] = 1;\
      end\
    endfunction\

s/^      model.map_pending(tdc_cycle - 300);$/&\
      model.mark_open_pending();/
