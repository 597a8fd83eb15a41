include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml"]
name = "mxu_1200"
design = "design.json"

# Results of the 1.2 GHz revision
[vars]
results = "build/flow/results/asap7/mxu/columns4_1200"

# The 1.2 GHz revision is synthesized and laid out anew from the frozen RTL
[files]
synth = "build/flow/synth/columns4_1200/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
# The core clock runs at 0.833 ns, and the port budgets follow as shares of the period.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen against the routed base
[frozen]
start = "build/flow/results/asap7/mxu/columns4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.2 GHz revision takes the base's slot in the array, so the abutting tiles and the sequencer see the same ports, pin shapes, pin order and outline; its cells, clock tree and wiring are its own"

# 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# The workload runs the core clock at this revision's period
[power]
workload = "test=workload +period_ns=0.833"

# Read bits that no register has
# Stepping B reads the stepping in bit 24, so this entry is kept out of the common include.
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"
