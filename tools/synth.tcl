set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set top $::env(DESIGN_NAME)
set_thread_count $threads

# LIBRARIES
# The slow corner's Liberty comes first and gives the time unit. The banks'
# view comes last.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef -library $lef
  }
}
set_dont_use $::env(DONT_USE_CELLS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port \
  -high [lrange $::env(TIEHI_CELL_AND_PORT) 0 1] \
  -low [lrange $::env(TIELO_CELL_AND_PORT) 0 1]
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# SOURCES
set read_options [list -top $top]
if {[info exists ::env(VERILOG_INCLUDE_DIRS)]} {
  foreach dir $::env(VERILOG_INCLUDE_DIRS) {
    lappend read_options -include $dir
  }
}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $box
  }
}
read_rtl {*}$read_options {*}$::env(VERILOG_FILES)

# REGISTERS AND HIERARCHY
# Every register of the text stays under its own name and polarity, so that the
# layout's netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_HIERARCHICAL)] && $::env(SYNTH_HIERARCHICAL)} {
  set_keep_hierarchy -all -across
}
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# REPORTS
report_results
report_design_area
report_cell_usage -flat
report_checks -path_count 5
