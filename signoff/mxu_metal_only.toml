# Lavender-MXU: the grid's metal-only change, judged against its start layout
# A configuration that includes this table names its start layout's results folder in [vars] as start.

[frozen]
start = "$start/6_final.def"
keep = ["netlist", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8"]
reason = "the grid's metal-only change adds M9 strap pairs under the slot's bump columns at x = 125 and 150 um, with their supply pins on M9 and V8 vias to the M8 straps, by a change of the top two masks alone; the netlist, every cell and its place (the base layers), the clock tree, the ports, signal pins, pin order and outline, and every wire and via from M1 to M8 stay as released"
