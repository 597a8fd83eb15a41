include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml"]
name = "mxu_eco"
design = "design.json"

# Results of the ECO revision
[vars]
results = "build/flow/results/asap7/mxu/columns4_eco"

# The ECO keeps the base's function, so the base's synthesized netlist stays the reference
[files]
synth = "build/flow/synth/columns4/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
# The core clock runs at 0.909 ns, and the port budgets follow as shares of the period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen against the routed base
[frozen]
start = "build/flow/results/asap7/mxu/columns4/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "a timing ECO after the netlist freeze may resize cells, swap their threshold voltage and buffer data nets; the function, clock tree, pins and outline of the signed-off base stay as they are"

# 1.1 GHz
# Sign-off has no figure for the share of changed instances, so make eco_count measures it against the
# specification's limit of 3%.
[[goal]]
figure = "period_ns"
max = 0.909

# The workload runs the core clock at the ECO's period
[power]
workload = "test=workload +period_ns=0.909"

# Read bits that no register has
# Stepping B reads the stepping in bit 24, so this entry is kept out of the common include.
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"
