# Mutant 23 of the partition: the bank reads outside the read slots, so its gate opens whenever the word holds data.
s/assign read_ce = read_slot && !first\[word\];/assign read_ce = !first[word];/
