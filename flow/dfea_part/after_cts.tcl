# The port budgets count from the clock's mean arrival at the registers,
# which exists only once the tree is built. The constraints are read again
# now, and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/$::env(DESIGN_NAME)/func.sdc
set_propagated_clock [all_clocks]

# scan_en is let go here, so that hold repair also sees the scan paths into
# SI, and it gets the shift mode's minimum delay, so that its own paths to
# the SE pins are repaired too. Shift mode runs the same tree from the same
# port, so their hold is the same under either clock.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
