include = ["signoff/mxu.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml"]
name = "mxu_1200b"
design = "design_1200b.json"

# Results of the stepping B revision
[vars]
results = "build/flow/results/asap7/mxu/columns4_1200b"

# Stepping B changes the function, so the synthesized patched RTL is the reference for the routed netlist
[files]
synth = "build/flow/synth/columns4_1200b/mxu.v"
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

# Frozen against the released 1.2 GHz layout
[frozen]
start = "build/flow/results/asap7/mxu/columns4_1200/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_083627__2"]
reason = "stepping B is a functional ECO on the released 1.2 GHz database: new cells go into free sites and only the touched nets are routed again, so the ports, pin shapes, pin order, outline, the placement of every start cell and the clock tree stay as released. The tie cell _083627__2 held apb_prdata[24] at 0 and is removed, because the stepping decode now drives that output and a tie cell left without a load serves no function"

# 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833

# The workload runs the core clock at this revision's period
[power]
workload = "test=workload +period_ns=0.833"

# Read bits that no register has
# Bit 24 carries the stepping, which CONFIG reads as 1.
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"
