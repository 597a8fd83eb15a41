#!/usr/bin/env python3
"""Macro timing views without power, for the sign-off power and IR runs.

The kit's SRAM views carry placeholder power tables (about 5.7 mW of clock-pin
power for each register file at 1.067 GHz). The specification instead assumes
1.2 mW for each 1R1W macro and 0.8 mW for each single-port macro, which the
sign-off configuration adds per instance. This script writes run-time copies of
the kit's views with the internal-power groups and the cell leakage removed, so
that the assumed figures are the macros' whole power. Timing is unchanged.
"""

import argparse
import gzip
import os
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64"]


def strip_power(text):
    """Remove every internal_power group and the cell_leakage_power attribute."""
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        if depth != 0:
            raise ValueError("unbalanced braces in an internal_power group")
        out.append(text[position:match.start()])
        position = index + 1
        removed += 1
    out.append(text[position:])
    text, leakage = re.subn(r"\n\s*cell_leakage_power\s*:[^;]*;", "", "".join(out))
    return text, removed, leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for macro in MACROS:
        source = os.path.join(args.platform, "lib", "NLDM", macro + ".lib")
        opener = gzip.open if source.endswith(".gz") else open
        with opener(source, "rt") as handle:
            text = handle.read()

        # Strip power and check that something was found
        text, removed, leakage = strip_power(text)
        if removed == 0 or leakage != 1:
            print(f"macro_power_views: {macro}: expected power groups and one leakage figure, found {removed} and {leakage}")
            return 1
        if "internal_power" in text:
            print(f"macro_power_views: {macro}: an internal_power group is left")
            return 1

        target = os.path.join(args.out, macro + ".lib")
        with open(target, "w") as handle:
            handle.write(text)
        print(f"macro_power_views: {macro}: removed {removed} power groups, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
