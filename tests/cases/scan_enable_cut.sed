# The first scan flop of the netlist has its scan enable tied low, so its
# chain stops shifting there while its stitching stays whole.
0,/\.SE([^)]*)/s//.SE(1'b0)/
