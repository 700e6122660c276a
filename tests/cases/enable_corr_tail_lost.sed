# Mutant 99 of the partition: the corr gates lose their cycle of tail. Only a window opened during the bank
# clear leaves products for that cycle to clear, so the partition bench opens one there.
s/corr_active_q <= window_open || accumulate;/corr_active_q <= 1'b0;/
