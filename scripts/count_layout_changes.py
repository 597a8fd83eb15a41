#!/usr/bin/env python3
"""Cells and wires that a layout ECO changed, against the DEF it started from."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
NET = re.compile(r"^\s*- (\S+)(.*?) ;$", re.M | re.S)
CELL = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")


def section(text, name, path):
    start = re.search(r"^" + name + r" (\d+) ;", text, re.M)
    end = re.search(r"^END " + name, text, re.M)
    if not start or not end:
        sys.exit(f"count_layout_changes: no {name} section in {path}")
    return int(start.group(1)), start.end(), end.start()


def read_layout(path):
    print(f"ECO reading {path}", flush=True)
    with open(path) as layout:
        text = layout.read()

    declared, begin, end = section(text, "COMPONENTS", path)
    cells = {}
    for found in COMPONENT.finditer(text, begin, end):
        place = PLACE.search(found.group(3))
        cells[found.group(1)] = (found.group(2), place.groups() if place else None)
    if len(cells) != declared:
        sys.exit(f"count_layout_changes: {path} declares {declared} components, {len(cells)} were read")

    declared, begin, end = section(text, "NETS", path)
    nets = {}
    for found in NET.finditer(text, begin, end):
        body = found.group(2)
        cut = body.find("+ ROUTED")
        route = body[cut:] if cut >= 0 else ""
        segments = sorted(" ".join(segment.split()) for segment in re.split(r"\bNEW\b|\+ ROUTED", route))
        nets[found.group(1)] = tuple(segment for segment in segments if segment)
    if len(nets) != declared:
        sys.exit(f"count_layout_changes: {path} declares {declared} nets, {len(nets)} were read")

    # Power wires, without the pin lists, which global_connect may write as one wildcard
    declared, begin, end = section(text, "SPECIALNETS", path)
    special = {}
    for found in NET.finditer(text, begin, end):
        body = found.group(2)
        special[found.group(1)] = " ".join(body[body.find("+ "):].split())
    if len(special) != declared:
        sys.exit(f"count_layout_changes: {path} declares {declared} special nets, {len(special)} were read")
    return cells, nets, special


def kind(master):
    if re.match(r"(FILLER|DECAP)", master):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if CELL.match(master):
        return "standard"
    return "macro"


def read_changes(paths):
    changes = {"add": {}, "remove": {}, "net": {}, "vt_swap": {}}
    for path in paths:
        with open(path) as listing:
            for number, line in enumerate(listing, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] not in changes or len(words) != (2 if words[0] == "net" else 3 + (words[0] == "vt_swap")):
                    sys.exit(f"count_layout_changes: {path}:{number}: unknown change '{line.strip()}'")
                changes[words[0]][words[1]] = words[2] if len(words) > 2 else None
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--changes", action="append", default=[])
    args = parser.parse_args()

    changes = read_changes(args.changes)
    start_cells, start_nets, start_special = read_layout(args.start)
    result_cells, result_nets, result_special = read_layout(args.result)

    # Sort the cells by kind and change
    figures = ("added", "removed", "resized", "moved")
    counts = {group: dict.fromkeys(figures, 0) for group in ("standard", "fill", "tap", "macro")}
    listed = {figure: [] for figure in figures}
    faults = []
    fill_changes = []
    for name, (master, place) in result_cells.items():
        if name not in start_cells or start_cells[name][1] is None:
            group = kind(master)
            counts[group]["added"] += 1
            if group == "fill":
                fill_changes.append(f"    fill added {name} {master} {' '.join(place or ('unplaced',))}")
            elif group == "standard" and name not in changes["add"]:
                faults.append(f"{name} ({master}) was added but is not in the change lists")
            if place is None:
                faults.append(f"{name} ({master}) is not placed")
            continue
        old_master, old_place = start_cells[name]
        group = kind(old_master)
        if master != old_master:
            counts[group]["resized"] += 1
            old_cell, new_cell = CELL.match(old_master), CELL.match(master)
            if not (old_cell and new_cell and old_cell.group(1) == new_cell.group(1)):
                faults.append(f"{name} changed from {old_master} to {master}, another footprint")
            elif name not in changes["vt_swap"]:
                faults.append(f"{name} changed from {old_master} to {master} but is not in the change lists")
        if place != old_place and old_place is not None:
            counts[group]["moved"] += 1
            if group != "fill":
                faults.append(f"{name} ({old_master}) moved from {' '.join(old_place)} to "
                              f"{' '.join(place or ('unplaced',))}")
    # Cells removed here, and those listed as removed before the start
    gone = {name: master for name, (master, place) in start_cells.items() if name not in result_cells}
    for name in changes["remove"]:
        if name in result_cells:
            faults.append(f"{name} is listed as removed but is still in the result")
        elif name not in gone:
            gone[name] = changes["remove"][name]
    for name, master in gone.items():
        group = kind(master)
        place = start_cells[name][1] if name in start_cells else None
        counts[group]["removed"] += 1
        if group == "fill":
            fill_changes.append(f"    fill removed {name} {master} {' '.join(place or ('unplaced',))}")
        elif name not in changes["remove"]:
            faults.append(f"{name} ({master}) was removed but is not in the change lists")
    if any(counts["tap"].values()) or any(counts["macro"].values()):
        faults.append("a tap cell or macro was added, removed, resized or moved")

    # Sort the nets into those the change touched and the others
    touched = set(changes["net"])
    rerouted = [name for name in result_nets if start_nets.get(name) != result_nets[name]]
    untouched = sorted(name for name in rerouted if name not in touched)
    deleted = [name for name in start_nets if name not in result_nets]
    if start_special != result_special:
        faults.append("the power nets' wires changed")

    titles = {"standard": "standard cells", "fill": "fill and decap cells", "tap": "tap cells", "macro": "macros"}
    for group, numbers in counts.items():
        print(f"ECO {titles[group]}: " + ", ".join(f"{number} {figure}" for figure, number in numbers.items()))
    print(f"ECO nets rerouted: {len(rerouted)}, {len(rerouted) - len(untouched)} of the {len(touched)} touched "
          f"and {len(untouched)} untouched, of {len(result_nets)}; {len(deleted)} nets deleted")
    for line in sorted(fill_changes):
        print(line)
    for name in untouched:
        print(f"    untouched net rerouted {name}")
    for fault in faults:
        print(f"    fault: {fault}")
    if faults:
        print(f"ECO FAIL: {len(faults)} faults, the first: {faults[0]}")
        sys.exit(1)
    print("ECO PASS: no start cell moved, every change listed")


if __name__ == "__main__":
    main()
