#!/usr/bin/env python3
"""Netlist copy with one gate changed."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--master", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--replacement", default="OR2x2_ASAP7_75t_R")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = list(re.finditer(rf"^(\s*){re.escape(args.master)}(\s+)(\S+)", text, flags=re.M))
    if not instances:
        sys.exit(f"FAIL no {args.master} in {args.netlist}")

    # Change the middle one
    chosen = instances[len(instances) // 2]
    start, end = chosen.span()
    text = text[:start] + chosen.group(1) + args.replacement + chosen.group(2) + chosen.group(3) + text[end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"change gate: {chosen.group(3)} is now {args.replacement} (was {args.master}) in {args.output}")


if __name__ == "__main__":
    main()
