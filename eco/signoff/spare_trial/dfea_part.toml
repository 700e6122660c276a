include = "signoff/dfea_part.limits.toml"
design = "eco/designs/dfea_part.json"

# SPARE TRIAL
# A metal-only change on the 1.1 layout: one gate of the patch rebuilt from a
# spare (make spare-trial). Only the frozen check is run on it.
[files]
synth = "build/eco/dfea_part/synth/dfea_part.v"
def = "build/eco/spare_trial/dfea_part.def"
gds = "build/eco/dfea_part/final/dfea_part.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/source/model/fakeram_256x64.sv"]

[frozen]
start = "build/eco/dfea_part/final/dfea_part.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
reason = "a metal-only change: the spare takes the gate's nets and the gate is tied off in place"
