# A trial global route of the placed layout, for its congestion. The cells
# are legalized in this session only.
read_db $::env(PLACED_DB)
source $::env(FASTROUTE_TCL)
detailed_placement
global_route -congestion_report_file $::env(CONGESTION_MARKERS) -allow_congestion -verbose
