include = ["signoff/mxu_regfile.limits.toml", "signoff/mxu_common.toml", "signoff/mxu_slot_straps.toml"]
name = "mxu_regfile"
design = "design_regfile.json"

# Results of the register-file derivative; a trial layout is read with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/mxu/columns4_regfile"

# The derivative's result banks are built from the register file and laid out in the base's slot
[files]
synth = "build/flow/synth/columns4_regfile/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Further bench: READs that start in each result bank, and right behind a tile's drain
[[extra_bench]]
top = "mxu_read_tb"
files = ["tests/read/mxu_read_tb.sv"]
plusargs = ["+test=banks", "+test=stall", "+test=after_drain"]

# Frozen against the routed base
[frozen]
start = "build/flow/results/asap7/mxu/columns4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the register-file derivative drops into the base's slot in the array, so the abutting tiles and the sequencer see the same ports, pin shapes, pin order and outline; its macros, cells, clock tree, grid straps and wiring are its own"

# Read bits that no register has
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"
