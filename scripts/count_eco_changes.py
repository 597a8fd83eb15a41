#!/usr/bin/env python3
"""Standard cells that an ECO added, removed, resized or swapped in threshold voltage, against its base."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CELL = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_components(path):
    with open(path) as layout:
        text = layout.read()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        sys.exit(f"count_eco_changes: no COMPONENTS section in {path}")
    cells = {}
    for found in COMPONENT.finditer(text, start.end(), end.start()):
        place = PLACE.search(found.group(3))
        cells[found.group(1)] = (found.group(2), place.groups() if place else None)
    if len(cells) != int(start.group(1)):
        sys.exit(f"count_eco_changes: {path} declares {start.group(1)} components, {len(cells)} were read")
    return cells


def kind(master):
    if PHYSICAL.match(master):
        return "physical"
    if CELL.match(master):
        return "standard"
    return "macro"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--limit-percent", type=float, required=True)
    args = parser.parse_args()

    print(f"ECO reading the base {args.base}")
    base = read_components(args.base)
    print(f"ECO reading the ECO {args.eco}")
    eco = read_components(args.eco)

    # Sort every difference by kind of cell
    counts = {group: {"added": 0, "removed": 0, "resized": 0, "vt_swapped": 0, "moved": 0}
              for group in ("standard", "physical", "macro")}
    for name, (master, place) in eco.items():
        if name not in base:
            counts[kind(master)]["added"] += 1
            continue
        old_master, old_place = base[name]
        group = kind(old_master)
        if master != old_master:
            old_cell, new_cell = CELL.match(old_master), CELL.match(master)
            same_stem = old_cell and new_cell and old_cell.group(1) == new_cell.group(1)
            counts[group]["vt_swapped" if same_stem else "resized"] += 1
        if place != old_place:
            counts[group]["moved"] += 1
    for name, (master, place) in base.items():
        if name not in eco:
            counts[kind(master)]["removed"] += 1

    # Share of the base's standard cells
    standard = sum(1 for master, place in base.values() if kind(master) == "standard")
    physical = sum(1 for master, place in base.values() if kind(master) == "physical")
    if not standard:
        sys.exit("count_eco_changes: the base has no standard cells")
    for group, figures in counts.items():
        print(f"ECO {group:8s} " + ", ".join(f"{figure} {number}" for figure, number in figures.items()))
    changed = sum(counts["standard"][figure] for figure in ("added", "removed", "resized", "vt_swapped"))
    share = 100.0 * changed / standard
    print(f"ECO base: {standard} standard cells, {physical} fill and tap cells (counted apart)")
    print(f"ECO changed standard cells: {changed} of {standard}, {share:.2f}% (limit {args.limit_percent}%)")
    if counts["macro"]["moved"] or counts["macro"]["added"] or counts["macro"]["removed"]:
        print("ECO FAIL: a macro was added, removed or moved")
        sys.exit(1)
    if share > args.limit_percent:
        print(f"ECO FAIL: {share:.2f}% of the base's standard cells changed, above {args.limit_percent}%")
        sys.exit(1)
    print("ECO PASS")


if __name__ == "__main__":
    main()
