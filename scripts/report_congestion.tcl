# The flow's log shows the congestion of the first global route, before the
# repairs moved cells and routed their nets again. An incremental session
# without edits prints the congestion of the routes that were kept.
read_db $::env(STAGE_DB)
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  error "[file tail $::env(STAGE_DB)] holds no global routes"
}
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(CONGESTION_MARKERS) -verbose
