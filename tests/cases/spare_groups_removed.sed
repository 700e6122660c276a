# Every group from the twelfth on is renamed out of the spares, in its
# cells and its tie net, so that eleven groups are left.
s/\bspare_\(1[2-9]\|[2-9][0-9]\|[1-9][0-9][0-9]\+\)_/cell_\1_/g
