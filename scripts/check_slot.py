#!/usr/bin/env python3
"""Slot check: a revision's routed DEF against the base's, for the outline, the core, the macros and the signal
pins, which the abutting tiles see."""

import argparse
import re
import sys


def read_def(path):
    print(f"SLOT reading {path}", flush=True)
    text = open(path).read()
    layout = {}
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    layout["outline"] = die.group(1) if die else None

    # Bound the rows, which span the core
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        left = min(int(row[0]) for row in rows)
        bottom = min(int(row[1]) for row in rows)
        right = max(int(row[0]) + int(row[3]) * int(row[5]) for row in rows)
        top = max(int(row[1]) for row in rows)
        layout["core"] = f"{len(rows)} rows from ({left} {bottom}) to ({right} {top})"
        layout["core extent"] = f"rows from ({left} {bottom}) to ({right} {top})"
    else:
        layout["core"] = layout["core extent"] = None

    # Collect the macros by name
    macros = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        macros[name] = (master, int(x), int(y), orient)
    layout["macros"] = macros

    # Collect the signal pins with their shapes
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*- ", section.group(1)):
            name = re.match(r"\s*(\S+) \+ NET", entry)
            if not name or "USE SIGNAL" not in entry:
                continue
            shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            pins[name.group(1)] = (shape.groups() if shape else None, place.groups() if place else None)
    layout["pins"] = pins
    return layout


def read_arrangement(path):
    print(f"SLOT reading {path}", flush=True)
    banks = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"SLOT FAIL: {path} line {number}: expected name, master, x, y and orientation")
        name, master, x, y, orient = fields
        banks[name] = (master, int(x), int(y), orient)
    return banks


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revision")
parser.add_argument("--results", help="places of the result banks, which then need not be the base's")
parser.add_argument("--result-path", default="drain.result_banks")
arguments = parser.parse_args()
base = read_def(arguments.base)
revision = read_def(arguments.revision)
failures = 0
items = ["outline", "core", "macros", "pins"]

# Take the result banks out of the comparison with the base, and compare them with their arrangement
# Macros of other sizes cut the rows into other pieces, so only the rows' extent is compared.
if arguments.results:
    for layout in (base, revision):
        layout["core"] = layout["core extent"]
    wanted = read_arrangement(arguments.results)
    theirs = {name: place for name, place in base["macros"].items() if arguments.result_path in name}
    ours = {name: place for name, place in revision["macros"].items() if arguments.result_path in name}
    for name in theirs:
        del base["macros"][name]
    for name in ours:
        del revision["macros"][name]
    differ = sorted(name for name in set(ours) | set(wanted) if ours.get(name) != wanted.get(name))
    same = not differ and len(wanted) == 4
    detail = f"{len(ours)} result banks in the revision, {len(wanted)} in the arrangement, {len(differ)} differ"
    if differ:
        detail += f"; first {differ[0]}: {ours.get(differ[0])} against {wanted.get(differ[0])}"
    print(f"{'PASS' if same else 'FAIL'}  {'results':8s} {detail}")
    failures += not same
    items.append("results")

# Compare the outline and the core
for item in ("outline", "core"):
    same = base[item] is not None and base[item] == revision[item]
    print(f"{'PASS' if same else 'FAIL'}  {item:8s} {revision[item]}" + ("" if same else f", base {base[item]}"))
    failures += not same

# Compare each collection by name
for item in ("macros", "pins"):
    ours, theirs = revision[item], base[item]
    differ = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
    same = not differ and len(theirs) > 0
    detail = f"{len(ours)} in the revision, {len(theirs)} in the base, {len(differ)} differ"
    if differ:
        first = differ[0]
        detail += f"; first {first}: {ours.get(first)} against {theirs.get(first)}"
    print(f"{'PASS' if same else 'FAIL'}  {item:8s} {detail}")
    failures += not same

if failures:
    print(f"SLOT FAIL: {failures} of {len(items)} items differ from the base" + (" or the arrangement" if arguments.results else ""))
    sys.exit(1)
if arguments.results:
    print("SLOT PASS: outline, core, operand banks and signal pins as in the base, result banks as arranged")
else:
    print("SLOT PASS: outline, core, macros and signal pins as in the base")
