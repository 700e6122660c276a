# The final netlist of a level, without and with supply pins. As in the
# flow's 6_final.v, the physical-only cells (taps, fill) are left out; the
# flow's own test of which those are needs the slow corner's libraries.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_DB)
source $::env(SCRIPTS_DIR)/util.tcl
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_PG)
