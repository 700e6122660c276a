include = ["signoff/dfea_top.limits.toml", "signoff/dfea_top.bumps.toml", "signoff/dfea_top.lists.toml"]
design = "eco/designs/dfea_top.json"
patience = 3

[files]
synth = "build/eco/dfea_top/synth/dfea_top.v"
def = "build/eco/dfea_top/final/dfea_top.def"
gds = "build/eco/dfea_top/final/dfea_top.gds"

# ECO
# Release 1.1 is an ECO on the routed 1.0 layout, which make builds from the
# 1.0 sources in build/dfea_top. The patch removes the 91 cells listed first,
# the gates and buffers of the old done, fail and BIST_STATUS capture cones
# (make LEVEL=dfea_top eco-route lists them in build/eco/dfea_top/reports/eco.rpt).
[frozen]
start = "build/dfea_top/final/dfea_top.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = [
  "_09962_", "_09968_", "_09970_", "_09971_", "_09972_", "_09973_", "_09974_", "_09975_",
  "_09976_", "_13133_", "_13134_", "_13135_", "_13136_", "_13137_", "_13138_", "_13139_",
  "_13140_", "_13141_", "_13142_", "_13143_", "_13144_", "_13145_", "_13146_", "_13147_",
  "_13148_", "_13149_", "_13151_", "_13152_", "_13153_", "_13154_", "_13601_", "_13602_",
  "_13603_", "_13604_", "_13605_", "_13606_", "_13607_", "_13608_", "_13609_", "_13610_",
  "_13611_", "_13612_", "_13613_", "_13614_", "_13615_", "_13616_", "_13617_", "_13618_",
  "_13753_", "_13754_", "_13755_", "hold32022", "hold32023", "hold32024", "hold32025", "hold32026",
  "hold32027", "hold32028", "hold32029", "hold32031", "hold32032", "hold32061", "hold32081", "load_slew26500",
  "load_slew27032", "load_slew27033", "load_slew27081", "load_slew27082", "load_slew27099", "rebuffer29758", "rebuffer29806", "rebuffer9697",
  "rebuffer9698", "rebuffer9699", "rebuffer9700", "rebuffer9701", "rebuffer9702", "rebuffer9703", "rebuffer9704", "rebuffer9705",
  "rebuffer9706", "rebuffer9707", "rebuffer9708", "rebuffer9709", "rebuffer9712", "rebuffer9713", "remap28534", "remap28535",
  "remap28536", "remap28537", "remap28538",
  "u_bist_ctrl.fail*", "u_bist_ctrl.gen_part*", "u_tap_ctrl.dr_shift*", "eco_clock_*", "spare_*",
]
reason = "the patch removes the listed cells of the old cones; the new registers of bist_ctrl and tap_ctrl join the clock tree, the TAP's through new leaf buffers (eco_clock_*); the spare groups are new"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/model/fakeram_256x64.sv"]

[[macro]]
name = "dfea_part"
lef = "build/eco/dfea_top/views/dfea_part.lef"
gds = "build/eco/dfea_part/final/dfea_part.gds"
lib = { slow = "build/eco/dfea_part/views/dfea_part_slow.lib", fast = "build/eco/dfea_part/views/dfea_part_fast.lib", typical = "build/eco/dfea_part/views/dfea_part_typical.lib" }
report = "build/signoff/dfea_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/dfea_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfea_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dfea_top/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORTS THAT THE LIMITS LEAVE OUT
# Clock and reset ports carry no interface prefix; scan and test ports are
# quiet outside shift, and every port is timed against tck in shift.
[[timing.port]]
name = ["core_clk", "core_rst_n"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["pclk", "presetn", "tck", "trst_n"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.476]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ECO TARGETS
# No cell of release 1.0 moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
