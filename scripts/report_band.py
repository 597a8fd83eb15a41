#!/usr/bin/env python3
"""Cells in the operand band's channels and signal nets that cross its columns on M6, from a routed DEF."""

import argparse
import glob
import os
import re
import sys


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        master = None
        for line in open(path):
            if line.startswith("MACRO "):
                master = line.split()[1]
            elif master and line.strip().startswith("SIZE "):
                fields = line.split()
                sizes[master] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    args = parser.parse_args()

    # Read the layout
    text = open(args.layout).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    net_start, net_end = text.find("\nNETS "), text.find("END NETS")
    if not units or start < 0 or end < 0 or net_start < 0 or net_end < 0:
        sys.exit(f"BAND FAILED: no units, components or nets in {args.layout}")
    scale = float(units.group(1))
    sizes = read_sizes(args.platform)
    if not sizes:
        sys.exit(f"BAND FAILED: no LEF sizes under {args.platform}")
    cells = []
    macros = []
    for found in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text[start:end], re.M):
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale
        if master not in sizes:
            sys.exit(f"BAND FAILED: no size for {master}")
        width, height = sizes[master]
        if master.startswith("fakeregfile_"):
            macros.append((x, y, x + width, y + height))
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append((name, x + width / 2, y + height / 2, width * height))
    columns = {}
    for x0, y0, x1, y1 in macros:
        right, low, top = columns.get(x0, (x1, y0, y1))
        columns[x0] = (right, min(low, y0), max(top, y1))
    if len(columns) != 4:
        sys.exit(f"BAND FAILED: the operand macros stand in {len(columns)} columns, not 4")
    lefts = sorted(columns)
    band_bottom = min(columns[x][1] for x in lefts)
    band_top = max(columns[x][2] for x in lefts)
    print(f"BAND {len(macros)} operand macros in 4 columns from y {band_bottom:.2f} to {band_top:.2f} um")

    # Count cells in each channel between columns
    for index in range(3):
        left, right = columns[lefts[index]][0], lefts[index + 1]
        inside = [cell for cell in cells if left <= cell[1] < right and band_bottom <= cell[2] < band_top]
        holds = [cell for cell in inside if re.match(r"hold\d+$", cell[0])]
        area = sum(cell[3] for cell in inside)
        print(f"BAND channel {index} from x {left:.2f} to {right:.2f} um: {len(inside)} cells, {area:.1f} um2, "
              f"{100 * area / ((right - left) * (band_top - band_bottom)):.0f}% of it, {len(holds)} hold buffers")

    # Count the nets whose M6 wires cross each column
    crossing = [set() for _ in lefts]
    for block in re.split(r"\n\s*- ", text[net_start:net_end])[1:]:
        name = block.split()[0]
        for found in re.finditer(r"M6 \( (-?\d+) (-?\d+) [^)]*\) \( (-?\d+|\*) (-?\d+|\*)", block):
            x0 = int(found.group(1)) / scale
            y0 = int(found.group(2)) / scale
            x1 = x0 if found.group(3) == "*" else int(found.group(3)) / scale
            if not band_bottom <= y0 <= band_top:
                continue
            for index, left in enumerate(lefts):
                right = columns[left][0]
                if min(x0, x1) <= left and max(x0, x1) >= right:
                    crossing[index].add(name)
    for index, left in enumerate(lefts):
        print(f"BAND column {index} from x {left:.2f} to {columns[left][0]:.2f} um: {len(crossing[index])} nets cross it on M6")


if __name__ == "__main__":
    main()
