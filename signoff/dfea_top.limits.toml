# Top level of the DFE adaptation engine: shared logic and eight partitions.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: a ceiling at twice the estimate of 15,000 instances.
cells = 30000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak; the top's share.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Speed grade DDR5-8800 from release 1.3: 1,100 MHz (8,800 MT/s over 8), 0.909 ns.
# A layout closed here also serves the 1,050 MHz grade of releases 1.0 to 1.2.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "phy_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "jtag_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_update_pass_cycles"
max = 180

[[goal]]
figure = "bench_code_latency_cycles"
max = 12

[[goal]]
figure = "bench_lost_uis"
max = 0

# Outline at RTL freeze: eight partitions in one row with channels under 12 um and the strip above, 1,225.31 x 154.17 um.
[[goal]]
figure = "die_area_um2"
max = 188910
