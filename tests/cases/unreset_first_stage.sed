s/^module reset_sync (/module reset_sync_unreset_first (/
/if (!rst_n_in) begin/{n;/first_stage <= 1'b0;/d}
