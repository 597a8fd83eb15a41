include = ["signoff/mxu.limits.toml", "signoff/mxu_compact.limits.toml", "signoff/mxu_common.toml"]
name = "mxu_compact"
design = "design.json"

# The compact revision lays out the base's synthesized netlist in a smaller outline
[files]
synth = "build/flow/synth/columns4/mxu.v"
def = "build/flow/results/asap7/mxu/columns4_compact/6_final.def"
gds = "build/flow/results/asap7/mxu/columns4_compact/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Read bits that no register has
[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "no register has a bit there, so they read as zero"

# Power and IR drop
# The bump map keeps its rule on the compact die: VSS at 0, 50 and 100 um in
# x and y, VDD at 25, 75 and 125 um, so VSS keeps 9 bumps and none lies east or
# north of 100 um. Each 16 um pad feeds the M9 strap of its rail nearest to
# its centre, at the centre and 8 um either side. The grid puts a VSS strap
# 3.0 um and a VDD strap 5.6 um east of every bump column, so each pad sits
# over its strap. make check_bumps recomputes these points from the routed
# layout.
[power]
sources.VDD = [["M9", 30.6, 17.0], ["M9", 30.6, 25.0], ["M9", 30.6, 33.0], ["M9", 30.6, 67.0], ["M9", 30.6, 75.0], ["M9", 30.6, 83.0], ["M9", 30.6, 117.0], ["M9", 30.6, 125.0], ["M9", 30.6, 133.0], ["M9", 80.6, 17.0], ["M9", 80.6, 25.0], ["M9", 80.6, 33.0], ["M9", 80.6, 67.0], ["M9", 80.6, 75.0], ["M9", 80.6, 83.0], ["M9", 80.6, 117.0], ["M9", 80.6, 125.0], ["M9", 80.6, 133.0], ["M9", 130.6, 17.0], ["M9", 130.6, 25.0], ["M9", 130.6, 33.0], ["M9", 130.6, 67.0], ["M9", 130.6, 75.0], ["M9", 130.6, 83.0], ["M9", 130.6, 117.0], ["M9", 130.6, 125.0], ["M9", 130.6, 133.0]]
sources.VSS = [["M9", 3.0, 8.0], ["M9", 3.0, 42.0], ["M9", 3.0, 50.0], ["M9", 3.0, 58.0], ["M9", 3.0, 92.0], ["M9", 3.0, 100.0], ["M9", 3.0, 108.0], ["M9", 53.0, 8.0], ["M9", 53.0, 42.0], ["M9", 53.0, 50.0], ["M9", 53.0, 58.0], ["M9", 53.0, 92.0], ["M9", 53.0, 100.0], ["M9", 53.0, 108.0], ["M9", 103.0, 8.0], ["M9", 103.0, 42.0], ["M9", 103.0, 50.0], ["M9", 103.0, 58.0], ["M9", 103.0, 92.0], ["M9", 103.0, 100.0], ["M9", 103.0, 108.0]]
