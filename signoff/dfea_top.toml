include = ["signoff/dfea_top.limits.toml", "signoff/dfea_top.bumps.toml", "signoff/dfea_top.lists.toml"]
design = "designs/dfea_top.json"
patience = 3

[files]
synth = "build/dfea_top/synth_rtl/dfea_top.v"
def = "build/dfea_top/final/dfea_top.def"
gds = "build/dfea_top/final/dfea_top.gds"

# ECO
# The layout is release 1.3's routed top brought to rtl/ by the functional ECO
# (scripts/reset_eco.tcl) and rounds of the timing ECO.
[frozen]
start = "build/dfea_top/final/dfea_top_base.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_clk_rst.core_late_q[0]$_DFF_P_", "u_clk_rst.core_late_q[1]$_DFF_P_", "u_clk_rst.apb_late_q$_DFF_P_",
  "u_mc_if.mc_req_ready$_DFF_P_", "u_mc_if.req_ready_q$_DFF_P_",
  "u_mc_if.mc_rsp_valid$_DFF_P_", "u_mc_if.rsp_valid_q$_DFF_P_",
  "u_sweep_seq.mc_win_open$_DFF_P_", "u_sweep_seq.win_port_q$_DFF_P_",
  "u_apb_regs.pready$_DFFE_PP_", "u_apb_regs.pready_q$_DFFE_PP_",
]
reason = "the ECO changes logic and routing only: the three late-reset flops are new sinks of the clock tree, and four port registers keep their cells under the names of rtl/"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "dfea_part"
lef = "build/dfea_top/views/dfea_part.lef"
gds = "build/dfea_part/final/dfea_part.gds"
lib = { slow = "build/dfea_part/views/dfea_part_slow.lib", fast = "build/dfea_part/views/dfea_part_fast.lib", typical = "build/dfea_part/views/dfea_part_typical.lib" }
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
input_ns = [0.0, 0.454]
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

# Release 1.2 draws no more on the workload than release 1.1, whose
# sign-off gave the top with its eight partitions 251.4 mW at TT.
[[goal]]
figure = "power_mw"
max = 251.4
