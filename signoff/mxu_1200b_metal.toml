include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml", "signoff/mxu_metal_only.toml"]
name = "mxu_1200b_metal"
design = "design_1200b.json"

# The grid's metal-only change of the stepping B, judged against its start layout as released
# make runs this configuration with --only frozen; signoff/mxu_1200b.toml signs the changed layout off in full and
# keeps the revision's own [frozen] table.
[vars]
results = "build/flow/results/asap7/mxu/columns4_1200b_grid"
start = "build/flow/results/asap7/mxu/columns4_1200b"

[files]
synth = "build/flow/synth/columns4_1200b/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
