include = ["signoff/mxu.limits.toml", "signoff/mxu_lowpower.limits.toml", "signoff/mxu_common.toml"]
name = "mxu_lowpower"
design = "design.json"

# Results of the low-power layout; a trial layout is read with -D results=FOLDER
[vars]
results = "build/flow/results/asap7/mxu/columns4_lowpower"

# The low-power revision is synthesized with clock gates on register enables and laid out in the base's slot
[files]
synth = "build/flow/synth/columns4_lowpower/mxu.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Frozen against the routed base
[frozen]
start = "build/flow/results/asap7/mxu/columns4/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision drops into the base's slot in the array, so the abutting tiles and the sequencer see the same ports, pin shapes, pin order and outline; its cells, clock tree, grid straps and wiring are its own"

# Read bits that no register has
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"

# Power and IR drop
# The bump map is the base's: VSS at 0, 50, 100 and 150 um in x and y, VDD at
# 25, 75 and 125 um, each a 16 um pad that feeds the M9 strap of its rail
# nearest to its centre, at the centre and 8 um either side. The grid adds a
# strap pair under the VDD column at 125 um and the VSS column at 150 um, so
# every pad now sits over a strap of its own rail. make check_bumps recomputes
# these points from the routed layout.
[power]
sources.VDD = [["M9", 30.36, 17.0], ["M9", 30.36, 25.0], ["M9", 30.36, 33.0], ["M9", 30.36, 67.0], ["M9", 30.36, 75.0], ["M9", 30.36, 83.0], ["M9", 30.36, 117.0], ["M9", 30.36, 125.0], ["M9", 30.36, 133.0], ["M9", 73.56, 17.0], ["M9", 73.56, 25.0], ["M9", 73.56, 33.0], ["M9", 73.56, 67.0], ["M9", 73.56, 75.0], ["M9", 73.56, 83.0], ["M9", 73.56, 117.0], ["M9", 73.56, 125.0], ["M9", 73.56, 133.0], ["M9", 125.0, 17.0], ["M9", 125.0, 25.0], ["M9", 125.0, 33.0], ["M9", 125.0, 67.0], ["M9", 125.0, 75.0], ["M9", 125.0, 83.0], ["M9", 125.0, 117.0], ["M9", 125.0, 125.0], ["M9", 125.0, 133.0]]
sources.VSS = [["M9", 6.16, 8.0], ["M9", 6.16, 42.0], ["M9", 6.16, 50.0], ["M9", 6.16, 58.0], ["M9", 6.16, 92.0], ["M9", 6.16, 100.0], ["M9", 6.16, 108.0], ["M9", 6.16, 142.0], ["M9", 6.16, 150.0], ["M9", 49.36, 8.0], ["M9", 49.36, 42.0], ["M9", 49.36, 50.0], ["M9", 49.36, 58.0], ["M9", 49.36, 92.0], ["M9", 49.36, 100.0], ["M9", 49.36, 108.0], ["M9", 49.36, 142.0], ["M9", 49.36, 150.0], ["M9", 92.56, 8.0], ["M9", 92.56, 42.0], ["M9", 92.56, 50.0], ["M9", 92.56, 58.0], ["M9", 92.56, 92.0], ["M9", 92.56, 100.0], ["M9", 92.56, 108.0], ["M9", 92.56, 142.0], ["M9", 92.56, 150.0], ["M9", 150.0, 8.0], ["M9", 150.0, 42.0], ["M9", 150.0, 50.0], ["M9", 150.0, 58.0], ["M9", 150.0, 92.0], ["M9", 150.0, 100.0], ["M9", 150.0, 108.0], ["M9", 150.0, 142.0], ["M9", 150.0, 150.0]]
