#!/usr/bin/env python3
"""Hold slack of the flow's extraction against sign-off's, end by end."""

import argparse
import re
import sys

LINE = re.compile(r"^HOLD +(-?[0-9.]+) ps +depth +[0-9]+ +.+? (\S+) -> (\S+)$")


def read_ends(path):
    ends = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("HOLD"):
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"compare_hold: unparsed line in {path}: {line.rstrip()}")
            ends[match.group(3)] = float(match.group(1))
    if not ends:
        sys.exit(f"compare_hold: no hold ends in {path}")
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_report")
    parser.add_argument("flow_report")
    parser.add_argument("--below", type=float, default=5.0)
    args = parser.parse_args()

    # Take the ends near zero in sign-off's extraction
    reference = read_ends(args.signoff_report)
    flow = read_ends(args.flow_report)
    near = sorted((slack, end) for end, slack in reference.items() if slack < args.below)
    print(f"HOLD {len(near)} ends below {args.below} ps in the sign-off extraction")

    # Pair each with the flow's slack, where the flow's list has it
    missing = 0
    gaps = []
    for slack, end in near:
        if end not in flow:
            missing += 1
            print(f"HOLD {slack:7.1f} ps sign-off, not in the flow's list  {end}")
            continue
        gap = flow[end] - slack
        gaps.append(gap)
        print(f"HOLD {slack:7.1f} ps sign-off {flow[end]:7.1f} ps flow  gap {gap:+6.1f} ps  {end}")
    if gaps:
        print(f"HOLD flow minus sign-off: from {min(gaps):+.1f} to {max(gaps):+.1f} ps over {len(gaps)} ends")
    if missing:
        sys.exit(f"compare_hold: {missing} ends have no flow figure; list more flow ends")


if __name__ == "__main__":
    main()
