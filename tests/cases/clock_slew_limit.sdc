# A clock-path slew limit of 5 ps, which no clock tree meets.
set_max_transition -clock_path 5 [get_clocks core_clk]
