source /opt/signoff/sdc.tcl

# TEST CLOCK
# In shift mode the top drives tck into the core clock port, so the clock
# keeps the name tck at both levels.
create_clock -name tck -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Scan modes hold test_mode high, which also keeps every bank disabled.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival tck]

# SCAN PORTS
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max 4500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# Capture cycles run on tck too, so the other ports keep the same budget.
set data_inputs [get_ports {core_rst_n phy_dec[*] phy_err[*] phy_valid[*] win_open win_step[*] gth_req_* upd_* bist_run}]
set data_outputs [get_ports {phy_code[*] win_idle gth_rsp_* bist_done bist_fail}]
set_input_delay {*}$outside -max 4500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
