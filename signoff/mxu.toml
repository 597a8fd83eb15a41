include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/columns4/mxu.v"
def = "build/flow/results/asap7/mxu/columns4/6_final.def"
gds = "build/flow/results/asap7/mxu/columns4/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
