include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml"]
design = "design.json"

# Results of the base; a trial layout is read with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/mxu/columns4"

[files]
synth = "build/flow/synth/columns4/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Read bits that no register has
# Stepping B reads the stepping in bit 24, so this entry is kept out of the common include.
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"
