source /opt/signoff/sdc.tcl

# TIMER
# The timers follow the flops' asynchronous clear and preset arcs only with this set. The reset ports
# reach the handshake ports and jtag_tdo through them (RESET PORTS).
set ::sta_preset_clear_arcs_enabled 1

# CLOCKS
# DDR5-8800 grade, 1,100 MHz.
set core_period 909
create_clock -name core_clk -period $core_period [get_ports core_clk]
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]
create_clock -name tck -period 10000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# The clock muxes pass core_clk and pclk, and the scan flops capture.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R \
  [get_ports {core_clk core_rst_n phy_dec[*] phy_err[*] phy_valid[*] mc_req_valid mc_req_op[*] mc_req_step[*] mc_rsp_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R \
  [get_ports {pclk presetn tck trst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] jtag_tms jtag_tdi}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports {scan_in[*] scan_en test_mode}]
set_load 4 [get_ports {phy_code[*]}]
set_load 8 [get_ports {mc_req_ready mc_rsp_valid mc_rsp_status[*] mc_win_open}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr jtag_tdo scan_out[*]}]

# PHY
set core_outside [at_mean_arrival core_clk]
set phy_inputs [get_ports {phy_dec[*] phy_err[*] phy_valid[*]}]
set_input_delay {*}$core_outside -max 340 $phy_inputs
set_input_delay {*}$core_outside -min 0 $phy_inputs
set_output_delay {*}$core_outside -max 340 [get_ports {phy_code[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {phy_code[*]}]

# MEMORY CONTROLLER
set mc_inputs [get_ports {mc_req_valid mc_req_op[*] mc_req_step[*] mc_rsp_ready}]
set mc_outputs [get_ports {mc_req_ready mc_rsp_valid mc_rsp_status[*] mc_win_open}]
set_input_delay {*}$core_outside -max 475 $mc_inputs
set_input_delay {*}$core_outside -min 0 $mc_inputs
set_output_delay {*}$core_outside -max 475 $mc_outputs
set_output_delay {*}$core_outside -min 0 $mc_outputs

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# JTAG
# jtag_tdo leaves on the falling edge of tck, so its path has half a period before the budget.
set tck_outside [at_mean_arrival tck]
set_input_delay {*}$tck_outside -max 4500 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_outside -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tck_outside -max 4500 [get_ports jtag_tdo]
set_output_delay {*}$tck_outside -min 0 [get_ports jtag_tdo]

# SCAN
# Scan data moves only while scan_en is high, which this mode holds low, so the chains' ports carry
# nothing here, and the shift mode times them on tck. The scan flops and the partitions' views keep their
# setup and hold checks on the scan inputs, so the inputs count from the mean arrival like the PHY's, with
# half the period, as the partition gives its north pins. The outputs get a bound of one core clock
# period.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2.0}] $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]

# RESETS
# core_rst_n and presetn are asserted asynchronously and released through the synchronizers of their
# domains. The bound keeps their spread at the synchronizers within one core clock period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n presetn}]
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# A fall of either port reaches register data pins through its synchronizer's asynchronous clear and the
# reset mux's selected input. A register takes it at the first or the second edge after it, and a reset
# lasts at least 42 core clock cycles. The logic behind the memory-controller and APB ports takes it only
# from the late reset registers, two core edges or one pclk edge after the one that samples the
# synchronizer low, when the ports are low already (RESET PORTS). The replies that the APB and TAP ends
# take have no reset. The reply data loads only while the core reset is released. The refused flag and the
# BIST fail flags load at the edge at which their acknowledge rises, so a load that a late register causes
# is never acknowledged or reloads the flags held.
# A rise reaches the data pins only from the synchronizers' outputs, which are timed from their clocks.
set_false_path -from [get_ports {core_rst_n presetn}] -to [all_registers -data_pins]

# RESET PORTS
# The synchronizers' outputs also gate mc_req_ready, mc_rsp_valid, mc_win_open and apb_pready, so that each
# falls as soon as its reset is asserted. These bounds run from the reset ports through the synchronizers'
# clear. Less the ports' budgets, they leave the memory-controller outputs 1,343 ps, so that these are low
# at every core edge two core periods after core_rst_n falls, and apb_pready 5,500 ps, so that it is low at
# every pclk edge one period after presetn falls. The core bound takes two periods because the hold delay
# that shift mode puts on core_rst_n lies on its path.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_ports core_rst_n] \
  -to [get_ports {mc_req_ready mc_rsp_valid mc_win_open}]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn] -to [get_ports apb_pready]

# A synchronizer's release reaches the gated ports while the registers behind the gates still hold their
# reset values, which assertions in mc_if, sweep_seq and apb_regs check, so it never shows at a port.
set_false_path -from [get_pins {u_clk_rst.u_core_reset_sync.rst_out_n$_DFF_PN0_/CLK}] \
  -to [get_ports {mc_req_ready mc_rsp_valid mc_win_open}]
set_false_path -from [get_pins {u_clk_rst.u_apb_reset_sync.rst_out_n$_DFF_PN0_/CLK}] -to [get_ports apb_pready]

# The ports also reach the clock gates' enables, through the asynchronous assertion of the synchronizers,
# and every gate opens while its reset is held. A reset lasts at least 42 core clock cycles, so the
# enables settle long before its release, which the synchronizers time.
set_false_path -from [get_ports {core_rst_n presetn}] -to [get_pins -hierarchical */ENA]

# trst_n resets the TAP directly, also while tck is stopped. The bound is half a tck period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# trst_n also clears the jtag_tdo register. That puts the TAP in Test-Logic-Reset, where the host does not
# sample jtag_tdo, and a shift state comes only tck cycles after the release.
set_false_path -from [get_ports trst_n] -to [get_ports jtag_tdo]

# CROSSINGS
# Settings, commands and results pass between pclk and core_clk through two-flop synchronizers with their
# data held, as do BIST start, status and results between tck and core_clk. Each path is bounded by one
# core clock period, and no hold relation exists between the asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
