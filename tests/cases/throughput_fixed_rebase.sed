s/pending_rebase <= -rebase_distance;/pending_rebase <= -34'h0_C000_0000;/
s/pending_rebase <= rebase_distance;/pending_rebase <= 34'h0_C000_0000;/
