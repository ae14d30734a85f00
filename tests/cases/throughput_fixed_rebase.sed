s/pending_rebase <= -rebase_distance;/pending_rebase <= -REBASE_TICKS;/
s/pending_rebase <= rebase_distance;/pending_rebase <= REBASE_TICKS;/
