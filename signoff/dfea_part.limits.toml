# Partition of the DFE adaptation engine: eight placements at the top level.
kind = "block"
kit = "asap7"

# Planned size: a ceiling at twice the estimate of 26,000 instances.
cells = 52000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at peak; the partition's share.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Speed grade DDR5-8800 from release 1.3: 1,100 MHz (8,800 MT/s over 8), 0.909 ns.
# A layout closed here also serves the 1,050 MHz grade of releases 1.0 to 1.2.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_lost_uis"
max = 0

# Outline at RTL freeze: the 3:2 rectangle at 53% utilization, 146.18 x 97.47 um.
[[goal]]
figure = "die_area_um2"
max = 14250
