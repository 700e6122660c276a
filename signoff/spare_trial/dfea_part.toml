include = "signoff/dfea_part.limits.toml"
design = "designs/dfea_part.json"
patience = 2

# SPARE TRIAL
# A metal-only change on the final partition: one gate rebuilt from a spare
# (make spare-trial). Only the frozen check is run on it. The build folder
# comes from make (-D build=...).
[vars]
build = "build"

[files]
synth = "$build/dfea_part/synth/dfea_part.v"
def = "$build/checks/spares/trial/dfea_part.def"
gds = "$build/dfea_part/final/dfea_part.gds"

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[frozen]
start = "$build/dfea_part/final/dfea_part.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
reason = "a metal-only change: the spare takes the gate's nets and the gate is tied off in place"
