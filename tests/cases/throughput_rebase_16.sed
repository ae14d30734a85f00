s/move_15 <= rate_low ? -rebase_15 : rebase_15;/move_15 <= rate_low ? -rebase_16 : rebase_16;/
s/move_14 <= rate_low ? -rebase_14 : rebase_14;/move_14 <= rate_low ? -rebase_16 : rebase_16;/
