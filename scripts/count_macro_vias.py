#!/usr/bin/env python3
"""Macro supply vias: the M4 to M5 vias on each M4 supply bar of the chosen macros."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef-dir", required=True)
parser.add_argument("--path", required=True, help="text that the macros' instance names hold")
parser.add_argument("--via", default="VIA45_1_2_58_58")
arguments = parser.parse_args()

print(f"VIAS reading {arguments.def_file}", flush=True)
text = open(arguments.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

# Find the macros and read each master's supply bars
macros = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
    if arguments.path in name.replace("\\", ""):
        macros.append((name.replace("\\", ""), master, int(x), int(y), orient))
if not macros:
    sys.exit(f"VIAS FAIL: no macro holds {arguments.path} in {arguments.def_file}")

bars = {}
for master in sorted({macro[1] for macro in macros}):
    lef = open(f"{arguments.lef_dir}/{master}.lef").read()
    width = float(re.search(r"SIZE ([\d.]+) BY", lef).group(1))
    bars[master] = {"width": round(width * units)}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", lef, re.S)
        if not pin:
            sys.exit(f"VIAS FAIL: {master} has no {net} pin")
        rects = re.findall(r"LAYER M4 ;((?:\s*RECT [\d.\s-]+;)+)", pin.group(1))
        boxes = [tuple(round(float(value) * units) for value in rect.split())
                 for group in rects for rect in re.findall(r"RECT ([\d.\s-]+);", group)]
        if not boxes:
            sys.exit(f"VIAS FAIL: {master} {net} has no M4 bar")
        bars[master][net] = boxes

# Collect the M4 to M5 vias of each supply net
vias = {}
for net in ("VDD", "VSS"):
    section = re.search(rf"^\s*- {net} .*?;\s*$", text[text.index("SPECIALNETS"):], re.M | re.S)
    if not section:
        sys.exit(f"VIAS FAIL: no special net {net}")
    vias[net] = [(int(x), int(y)) for x, y in re.findall(
        r"\( (-?\d+) (-?\d+) \) " + re.escape(arguments.via) + r"\b", section.group(0))]

# Count the vias on each bar of each macro
failures = 0
for name, master, x, y, orient in macros:
    if orient not in ("N", "FN"):
        sys.exit(f"VIAS FAIL: {name} is placed {orient}, which this count does not read")
    width = bars[master]["width"]
    counts = []
    for net in ("VDD", "VSS"):
        per_bar = []
        for left, bottom, right, top in bars[master][net]:
            if orient == "FN":
                left, right = width - right, width - left
            per_bar.append(sum(1 for via_x, via_y in vias[net]
                               if x + left <= via_x <= x + right and y + bottom <= via_y <= y + top))
        bare = sum(1 for count in per_bar if count == 0)
        failures += bare
        counts.append(f"{net} {sum(per_bar)} vias on {len(per_bar)} bars, {bare} bars without")
    print(f"VIAS {name} ({master}, {orient}): " + "; ".join(counts))

if failures:
    print(f"VIAS FAIL: {failures} supply bars of {len(macros)} macros have no via to M5")
    sys.exit(1)
print(f"VIAS PASS: every M4 supply bar of {len(macros)} macros has a via to M5")
