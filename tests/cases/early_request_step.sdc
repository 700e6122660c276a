# mc_req_step[2] changes 60 ps before the core clock's mean arrival at the
# top's registers, earlier than the register beside the port can hold.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min -add_delay -60 [get_ports {mc_req_step[2]}]
