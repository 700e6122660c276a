# PORT BUDGETS
# The budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again here before repair.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_HOME)/constraints/$::env(DESIGN_NAME)/func.sdc
set_propagated_clock [all_clocks]

# SCAN ENABLE
# scan_en is let go so that hold repair also sees the chains into SI, with the shift mode's minimum delay
# on the port so that its own paths to the SE pins are repaired too.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]

# REPAIR
# Each PHY input needs hold delay ahead of its partition pin, because its minimum delay counts from the
# mean arrival at the top's registers, and the partition pin's late clock carries no pessimism removal
# against that reference. The kit's delay cells are let in for this repair alone, since one of them
# replaces two or three buffers, and the port nets need more buffers than the default share allows.
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 80
detailed_placement
