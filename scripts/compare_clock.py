#!/usr/bin/env python3
"""Clock insertion of the ECO revision against the base's, clock by clock."""

import re
import sys

LINE = re.compile(r"^CLOCK (\S+) (\S+): (\d+) registers, insertion ([0-9.]+) ps .*, skew ([0-9.]+) ps late to late")
MACROS = re.compile(r"^CLOCK (\S+) (\S+): (\d+) macro clock pins from ([0-9.]+) to ([0-9.]+) ps")
SLEW = re.compile(r"^CLOCK (\S+) (\S+): slew at most ([0-9.]+) ps at ")


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            found = LINE.match(line)
            if found:
                figures[(found.group(1), "registers")] = float(found.group(4))
                figures[(found.group(1), "skew")] = float(found.group(5))
                continue
            found = MACROS.match(line)
            if found:
                figures[(found.group(1), "macros")] = float(found.group(5))
                continue
            # Skip the clock slew line, which the report judges itself and an ECO need not keep
            if SLEW.match(line):
                continue
            if not line.startswith("CLOCK PASSED"):
                sys.exit(f"compare_clock: unparsed line in {path}: {line.rstrip()}")
    if not figures:
        sys.exit(f"compare_clock: no clock figures in {path}")
    return figures


# A functional ECO keeps the clock tree, so with --equal every figure must stay within 0.15 ps of the start's.
# The clock wires stay as they are, but a signal wire routed again beside one changes its coupling, which moved
# an arrival by up to a tenth of a picosecond. --within PS sets that bound instead, for a change that moves only
# the wires' coupling, such as the grid's metal-only change.
arguments = sys.argv[1:]
bound = 0.15
# --labels START,CHANGED names the two layouts in the output, by default the base and the ECO revision
labels = ("base", "ECO")
if "--labels" in arguments:
    index = arguments.index("--labels")
    labels = tuple(arguments[index + 1].split(",", 1))
    del arguments[index:index + 2]
if "--within" in arguments:
    index = arguments.index("--within")
    bound = float(arguments[index + 1])
    del arguments[index:index + 2]
    arguments.append("--equal")
equal = "--equal" in arguments
base_path, eco_path = [argument for argument in arguments if argument != "--equal"]
base = read_report(base_path)
eco = read_report(eco_path)
longer = 0
changed = 0
for key in sorted(base):
    if key not in eco:
        sys.exit(f"compare_clock: {eco_path} has no {key[1]} figure for {key[0]}")
    clock, figure = key
    print(f"CLOCK {clock} {figure}: {labels[0]} {base[key]:.1f} ps, {labels[1]} {eco[key]:.1f} ps, "
          f"change {eco[key] - base[key]:+.1f} ps")
    if figure != "skew" and eco[key] > base[key]:
        longer += 1
    if abs(eco[key] - base[key]) > bound:
        changed += 1
if equal and changed:
    print(f"CLOCK FAILED: {changed} figures of the {labels[1]} revision differ from the start's by more than {bound} ps")
    sys.exit(1)
if equal:
    print(f"CLOCK PASSED: the {labels[1]} revision's insertion and skew are within {bound} ps of the start's")
    sys.exit(0)
if longer:
    print(f"CLOCK FAILED: the ECO revision's insertion is longer than the base's in {longer} figures")
    sys.exit(1)
print("CLOCK PASSED: the ECO revision's insertion is no longer than the base's")
