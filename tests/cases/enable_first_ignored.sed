# Mutant 96 of the partition: the first flush of a window reads the bank although it writes without adding.
s/assign read_ce = read_slot && !first\[word\];/assign read_ce = read_slot;/
