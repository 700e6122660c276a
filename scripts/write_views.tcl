# One corner's libraries alone are read, because with several corners loaded
# every view takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

# The top gives the clock's latency up to the pin, so none is added here.
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
