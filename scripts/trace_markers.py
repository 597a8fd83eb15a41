#!/usr/bin/env python3
"""DRC markers traced to cells."""

import argparse
import math
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    sys.exit(f"MARKERS FAIL: {message}")


def read_markers(path):
    if not path.is_file():
        fail(f"no report at {path}")
    markers = []
    if path.suffix == ".lyrdb":
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            fail(f"{path} is not a marker database ({error})")
        for item in root.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            for value in item.iter("value"):
                found = re.fullmatch(r"(?:polygon|box): \(([^)]*)\)", (value.text or "").strip())
                if not found:
                    continue
                points = [tuple(map(float, point.split(","))) for point in found.group(1).split(";")]
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    else:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split()
            if not fields:
                continue
            try:
                markers.append((fields[0], *map(float, fields[1:5])))
                if len(fields) != 5:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number} is not 'RULE x0 y0 x1 y1': {line[:60]}")
    if not markers:
        fail(f"{path} holds no markers at all")
    return markers


def cluster(boxes, reach=0.005):
    groups = []
    for box in sorted(boxes, key=lambda box: (box[0], box[1])):
        for group in groups:
            if (box[0] <= group[2] + reach and box[2] >= group[0] - reach
                    and box[1] <= group[3] + reach and box[3] >= group[1] - reach):
                group[:4] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
                group[4] += 1
                break
        else:
            groups.append([*box, 1])
    return groups


def read_sizes(lef_dir):
    sizes = {}
    for lef in sorted(pathlib.Path(lef_dir).glob("*.lef")):
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
            sizes[name] = (float(width), float(height))
    if not sizes:
        fail(f"no cell sizes in the LEFs under {lef_dir}")
    return sizes


def read_def(path, sizes):
    if not path.is_file():
        fail(f"no DEF at {path}")
    text = path.read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for name, x, y, orient, count, step in re.findall(
            r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        left, bottom = int(x) / scale, int(y) / scale
        rows.append((name, left, bottom, left + int(count) * int(step) / scale, orient))
    block = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block, re.M):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / scale, int(y) / scale
        cells.append((name.replace("\\", ""), master, orient, left, bottom, left + width, bottom + height))
    if not cells:
        fail(f"{path} places no cells")
    return rows, cells


def flavour(master):
    found = re.search(r"_ASAP7_75t_(\w+)$", master)
    return FLAVOURS.get(found.group(1), found.group(1)) if found else "macro"


def role(master):
    if master.startswith(PHYSICAL):
        return "physical"
    if re.match(r"(SDF|DFF|DHL|DLL)", master):
        return "register"
    return "logic"


def describe_site(group, rows, cells):
    x0, y0, x1, y1, count = group
    middle_y = (y0 + y1) / 2
    print(f"SITE ({x0:.3f}, {y0:.3f})-({x1:.3f}, {y1:.3f}) um, {count} markers")

    # List the rows through the site and the rows on either side
    for name, left, bottom, right, orient in sorted(rows, key=lambda row: row[2]):
        if not (bottom - 0.3 < middle_y < bottom + 0.57 and left - 2 < x1 and right + 2 > x0):
            continue
        place = "under the markers" if bottom <= middle_y < bottom + 0.27 else ("below" if bottom < middle_y else "above")
        ends = [edge for edge in (left, right) if abs(edge - (x0 + x1) / 2) < 1.0]
        note = f", ends at x = {ends[0]:.3f}" if ends else ""
        print(f"  row {name:14s} {orient:2s} y {bottom:8.3f}  x {left:8.3f}-{right:8.3f}  {place}{note}")

    # List the cells that the markers touch and their neighbours in those rows
    touched = [cell for cell in cells
               if cell[3] < x1 + 0.11 and cell[5] > x0 - 0.11 and cell[4] < y1 + 0.03 and cell[6] > y0 - 0.03]
    for name, master, orient, left, bottom, right, top in sorted(touched, key=lambda cell: (-cell[4], cell[3])):
        edges = [edge for edge, at in (("left edge", left), ("right edge", right)) if x0 <= at <= x1]
        where = " and ".join(edges) if edges else ("over the gap" if left < x0 and right > x1 else "beside")
        print(f"  cell {name[:58]:58s} {master:26s} {flavour(master):5s} {role(master):8s} {orient:2s} "
              f"x {left:8.3f}-{right:8.3f} y {bottom:8.3f}  {where}")


def unit_boxes(units, cells, groups):
    for unit in units:
        registers = [cell for cell in cells if cell[0].startswith(unit + ".") and role(cell[1]) == "register"]
        if not registers:
            fail(f"no registers named {unit}.* in the DEF")
        box = (min(cell[3] for cell in registers), min(cell[4] for cell in registers),
               max(cell[5] for cell in registers), max(cell[6] for cell in registers))
        print(f"UNIT {unit}: {len(registers)} registers in ({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f}) um")
        for x0, y0, x1, y1, _ in groups:
            gap = math.hypot(max(box[0] - x1, x0 - box[2], 0), max(box[1] - y1, y0 - box[3], 0))
            print(f"  {gap:7.2f} um from the site at ({x0:.2f}, {y0:.2f})")


def main():
    parser = argparse.ArgumentParser(description="Trace DRC markers of one rule to the cells under them.")
    parser.add_argument("report", type=pathlib.Path, help="violations.txt or a .lyrdb")
    parser.add_argument("--def", dest="layout", type=pathlib.Path, required=True)
    parser.add_argument("--lef-dir", default="/opt/orfs/flow/platforms/asap7/lef")
    parser.add_argument("--rule", default="GATE.S.1")
    parser.add_argument("--units", nargs="*", default=[])
    arguments = parser.parse_args()

    # Read the markers and group them by site
    markers = read_markers(arguments.report)
    boxes = [marker[1:] for marker in markers if marker[0] == arguments.rule]
    groups = cluster(boxes)
    print(f"MARKERS {len(boxes)} of {len(markers)} in {arguments.rule} at {len(groups)} sites ({arguments.report})")

    # Read the layout
    rows, cells = read_def(arguments.layout, read_sizes(arguments.lef_dir))
    print(f"MARKERS layout {arguments.layout}: {len(cells)} cells, {len(rows)} row segments")

    # Describe each site
    for group in groups:
        describe_site(group, rows, cells)

    # Relate the units to the sites
    unit_boxes(arguments.units, cells, groups)


if __name__ == "__main__":
    main()
