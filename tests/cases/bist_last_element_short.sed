# Mutant 101 of the top: the last read is flagged at every address of the last element but its
# end, so the run finishes two cycles into that element.
s/last_read <= active \&\& !stop \&\& element_end \&\& element == LAST_ELEMENT;/last_read <= active \&\& !stop \&\& !element_end \&\& element == LAST_ELEMENT;/
