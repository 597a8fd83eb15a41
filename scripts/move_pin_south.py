#!/usr/bin/env python3
"""Bad placement for the floorplan check: a copy of a DEF with one pin moved to the south edge."""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
middle = (int(die.group(1)) + int(die.group(3))) // 2
pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )-?\d+ -?\d+( \) )\w+( ;)", re.M | re.S)
moved, count = pattern.subn(lambda found: f"{found.group(1)}{middle} {die.group(2)}{found.group(2)}N{found.group(3)}", text, 1)
if count != 1:
    sys.exit(f"no placed pin {pin} in {source}")
open(target, "w").write(moved)
print(f"Moved {pin} to the south edge in {target}")
