#!/usr/bin/env python3
"""Sign-off figures of two runs side by side: the start layout's and the changed layout's.

Reads report.json of each sign-off folder and prints setup and hold slack per mode and corner, port skew, clock
slew, power and IR drop per rail, with the change. A figure that the first run has and the second lacks fails."""

import json
import re
import sys


def figures(folder):
    try:
        with open(f"{folder}/report.json") as report:
            checks = json.load(report)["checks"]
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"compare_signoff: {folder}: {error}")
    found = {}
    for name, scale, unit in (("slack", 1000.0, "ps"), ("clocks", None, None), ("power", 1.0, "mW")):
        for key, figure in checks.get(name, {}).get("figures", {}).items():
            if name == "slack" and not re.fullmatch(r"(setup|hold)_slack_(func|shift)_(SS|TT|FF)_ns", key):
                continue
            if name == "clocks" and key not in ("port_skew_ns", "clock_slew_ps"):
                continue
            if name == "power" and key not in ("power_mw", "clock_power_mw", "leakage_power_mw"):
                continue
            value = figure["value"]
            if key.endswith("_ns"):
                value, label = value * 1000.0, key[:-3] + " (ps)"
            else:
                label = key
            found[label] = value
    for item in checks.get("ir", {}).get("items", []):
        match = re.match(r"([0-9.]+) %", item["text"])
        if match:
            found[f"ir {item['name']} (%)"] = float(match.group(1))
    if not found:
        sys.exit(f"compare_signoff: {folder} has no figure")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_signoff.py START_FOLDER CHANGED_FOLDER")
    start = figures(sys.argv[1])
    changed = figures(sys.argv[2])
    for label in sorted(start):
        if label not in changed:
            sys.exit(f"compare_signoff: {sys.argv[2]} has no {label}")
        print(f"FIGURE {label}: start {start[label]:.3f}, changed {changed[label]:.3f}, "
              f"change {changed[label] - start[label]:+.3f}")
    for label in sorted(set(changed) - set(start)):
        print(f"FIGURE {label}: changed {changed[label]:.3f} (no start figure)")


if __name__ == "__main__":
    main()
