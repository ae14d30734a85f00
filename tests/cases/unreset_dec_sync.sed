s/^\( *\)reset_sync u_dec_reset_sync (/\1reset_sync_unreset_first u_dec_reset_sync (/
