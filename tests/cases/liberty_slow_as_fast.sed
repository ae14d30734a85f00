s/^library (slot_sync_high_rate_slow) {$/library (slot_sync_high_rate_fast) {/
