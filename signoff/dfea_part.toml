include = "signoff/dfea_part.limits.toml"
design = "designs/dfea_part.json"
patience = 2

[files]
synth = "build/dfea_part/synth/dfea_part.v"
def = "build/dfea_part/final/dfea_part.def"
gds = "build/dfea_part/final/dfea_part.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfea_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfea_part/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfea_part/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORT BUDGETS
# The top's 340 ps PHY budget plus its port buffer and wire gives 380 ps at
# the partition's south pins. North pins face the top's strip registers and
# get half the period, 454.5 ps in the SDC and 0.454 ns here. Every port is
# timed against tck at 4.5 ns in shift.
[[timing.port]]
name = "phy_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["core_clk", "core_rst_n", "win_*", "gth_*", "upd_*", "bist_*", "scan_*", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Release 1.2 draws no more on the workload than release 1.1, whose
# sign-off gave the partition 30.36 mW at TT.
[[goal]]
figure = "power_mw"
max = 30.36
