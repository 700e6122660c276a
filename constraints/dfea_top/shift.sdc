source /opt/signoff/sdc.tcl

# TIMER
# The timers follow the flops' asynchronous clear and preset arcs only with this set. The reset ports
# reach the handshake ports and jtag_tdo through them (RESET PORTS).
set ::sta_preset_clear_arcs_enabled 1

# TEST CLOCK
# tck drives every register in this mode, through the test clock muxes at the roots of the core and APB
# domains and straight into the TAP.
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode selects tck at both clock muxes and hands the resets to their ports. scan_en stays free and is
# timed below.
set_case_analysis 1 [get_ports test_mode]

# The functional clocks are stopped while tck runs the chains.
set_case_analysis 0 [get_ports {core_clk pclk}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R \
  [get_ports {core_clk core_rst_n phy_dec[*] phy_err[*] phy_valid[*] mc_req_valid mc_req_op[*] mc_req_step[*] mc_rsp_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \
  [get_ports {pclk presetn tck trst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] jtag_tms jtag_tdi}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {scan_in[*] scan_en test_mode}]
set_load 4 [get_ports {phy_code[*]}]
set_load 8 [get_ports {mc_req_ready mc_rsp_valid mc_rsp_status[*] mc_win_open}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr jtag_tdo scan_out[*]}]

set tck_outside [at_mean_arrival tck]

# SCAN
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$tck_outside -max 4500 $scan_inputs
set_input_delay {*}$tck_outside -min 0 $scan_inputs
set_output_delay {*}$tck_outside -max 4500 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_outside -min 0 [get_ports {scan_out[*]}]

# JTAG
# jtag_tdo leaves on the falling edge of tck, so its path has half a period before the budget.
set_input_delay {*}$tck_outside -max 4500 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max 4500 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports jtag_tdo]

# FUNCTIONAL PORTS
# Capture cycles run on tck too, and the resets of the core and APB domains come straight from their
# ports, so every other port keeps the test ports' budget.
set data_inputs [get_ports {core_rst_n presetn phy_dec[*] phy_err[*] phy_valid[*] mc_req_valid mc_req_op[*]
  mc_req_step[*] mc_rsp_ready apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set data_outputs [get_ports {phy_code[*] mc_req_ready mc_rsp_valid mc_rsp_status[*] mc_win_open apb_prdata[*]
  apb_pready apb_pslverr}]
set_input_delay {*}$tck_outside -max 4500 $data_inputs
set_input_delay {*}$tck_outside -min 0 $data_inputs
set_output_delay {*}$tck_outside -max 4500 $data_outputs
set_output_delay {*}$tck_outside -min 0 $data_outputs

# RESETS
# trst_n resets the TAP directly, also while tck is stopped. The bound is half a tck period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# trst_n also clears the jtag_tdo register. That puts the TAP in Test-Logic-Reset, where the host does not
# sample jtag_tdo, and a shift state comes only tck cycles after the release.
set_false_path -from [get_ports trst_n] -to [get_ports jtag_tdo]
