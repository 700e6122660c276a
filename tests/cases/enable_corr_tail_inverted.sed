# Mutant 97 of the partition: the corr gates' tail register is set while the partition is idle.
s/corr_active_q <= window_open || accumulate;/corr_active_q <= !(window_open || accumulate);/
