s/move_15 <= rate_low ? -rebase_15 : rebase_15;/move_15 <= rate_low ? -34'h0_C000_0000 : 34'h0_C000_0000;/
s/move_14 <= rate_low ? -rebase_14 : rebase_14;/move_14 <= rate_low ? -34'h0_C000_0000 : 34'h0_C000_0000;/
