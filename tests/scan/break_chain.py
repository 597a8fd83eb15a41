#!/usr/bin/env python3
"""Netlist copy with one scan chain broken."""

import argparse
import json
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chains", type=pathlib.Path, help="the trace's chain list")
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--pin", choices=["SE", "SI"], default="SE")
    args = parser.parse_args()

    # Take the middle flop of the chain
    chain = json.loads(args.chains.read_text())["chains"][args.chain]
    if not chain["flops"]:
        sys.exit(f"FAIL chain {args.chain} has no flops")
    name = chain["flops"][len(chain["flops"]) // 2]

    # Tie one of its scan pins low through a new tie cell
    text = args.netlist.read_text()
    instance = re.compile(rf"(\s{re.escape(name)}\s*\(.*?\);)", re.S)
    found = instance.search(text)
    if not found:
        sys.exit(f"FAIL no instance {name} in {args.netlist}")
    statement, count = re.subn(rf"\.{args.pin}\s*\([^)]*\)", f".{args.pin}(scan_break_low)", found.group(1))
    if count != 1:
        sys.exit(f"FAIL {name} has no pin {args.pin}")
    text = text[:found.start()] + statement + text[found.end():]
    tie = " wire scan_break_low;\n TIELOx1_ASAP7_75t_R scan_break_tie (.L(scan_break_low));\nendmodule"
    text = re.sub(r"\bendmodule\b", lambda _: tie, text, count=1)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"break chain: {args.pin} of {name.lstrip(chr(92))} (chain {args.chain}, flop {len(chain['flops']) // 2} "
          f"of {len(chain['flops'])}) tied low in {args.output}")


if __name__ == "__main__":
    main()
