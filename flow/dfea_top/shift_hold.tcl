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

# TEST CLOCK PATHS
# Only paths to or from the APB and TAP registers, and from the APB, JTAG, scan and reset ports, see
# another clock or budget here than in functional mode, whose repair has served the rest. Everything else is left out:
# repaired again with this mode's clock arrivals, the PHY and memory controller inputs took hundreds of
# hold buffers, whose delay then failed their setup in functional mode.
set block [ord::get_db_block]
set front {}
foreach inst [$block getInsts] {
  if {![regexp {\.u_(apb|tap)_clock_mux/} [$inst getName] prefix]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[string first $prefix [[$sink getInst] getName]] < 0} {
        lappend front [$iterm getNet]
        break
      }
    }
  }
}
set test_registers {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set test_registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set core_cells [get_cells [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {([$master isSequential] || [$master isBlock]) && ![dict exists $test_registers [$inst getName]] ?
    [$inst getName] : [continue]}
}]]
puts "test clock registers: [dict size $test_registers], other registers and partitions: [llength $core_cells]"
set_false_path -hold -from [get_ports {phy_dec[*] phy_err[*] phy_valid[*] mc_* scan_en}]
set_false_path -hold -from $core_cells -to $core_cells
set_false_path -hold -from $core_cells -to [all_outputs]

# REPAIR
estimate_parasitics -placement
repair_timing -hold -hold_margin 25 -max_buffer_percent 20
detailed_placement
check_placement
write_db $::env(STAGE_DB)
