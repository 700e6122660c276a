source /opt/signoff/sdc.tcl

# CORE CLOCK
# DDR5-8800 grade, 1,100 MHz.
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so their delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# BIST runs at speed with the scan flops in capture and the banks enabled.
# The bank input muxes follow the partition's own sequencer state, so both of
# their sides stay timed here, as in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival core_clk]

# PHY SAMPLES AND CODES
# The top's 340 ps, plus its port buffer and the wire to this edge.
set phy_inputs [get_ports {phy_dec[*] phy_err[*] phy_valid[*]}]
set_input_delay {*}$outside -max 380 $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max 380 [get_ports {phy_code[*]}]
set_output_delay {*}$outside -min 0 [get_ports {phy_code[*]}]

# STRIP REGISTERS
# Half the period each side, for the top's registers in the strip.
set strip_inputs [get_ports {core_rst_n win_open win_step[*] gth_req_* upd_* bist_run scan_in[*]}]
set strip_outputs [get_ports {win_idle gth_rsp_* bist_done bist_fail scan_out[*]}]
set_input_delay {*}$outside -max [expr {$core_period / 2.0}] $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max [expr {$core_period / 2.0}] $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs
