# Input A of the first NOR2 of group 3 is taken off the group's tie net and
# left open.
s/ ( spare_3_5 A )//
