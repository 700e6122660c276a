# LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# CONSTRAINTS
# The flow repairs in functional mode. In shift mode tck reaches the APB registers and the TAP through
# their own muxes behind the core trunk, so the paths between the domains need hold delay that the
# functional mode does not ask for. They are repaired here, in a session of their own.
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# The PHY inputs pass here by a few ps at the fast corner, below the repair's margin, and their hold delay
# was set in functional mode, where their budget is tighter. They are left out of this repair, which would
# else add some 5,000 buffers to them.
set_false_path -hold -from [get_ports {phy_dec[*] phy_err[*] phy_valid[*]}]

# REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement
write_db $::env(STAGE_DB)
