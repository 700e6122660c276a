# One level timed alone on its extracted layout, with its failing endpoints
# listed. The top reads the partition's Liberty view of the same corner.
foreach library $::env(SLACK_LIBS) {
  read_liberty $library
}
foreach netlist $::env(SLACK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(SLACK_LEVEL)

# The port budgets count from the mean clock arrival, which needs the wires, and the loads that the SDC
# sets are timed right only once the parasitics are read again after them.
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

foreach {check side} {setup max hold min} {
  puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $::env(SLACK_LEVEL) $::env(SLACK_NAME) $check \
    [worst_slack -$side] [total_negative_slack -$side]]
}
source [file join [file dirname [info script]] endpoint_list.tcl]
write_endpoints $::env(SLACK_ENDPOINTS)
