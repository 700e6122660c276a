read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(PLACED_NETLIST)
