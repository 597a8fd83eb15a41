#!/usr/bin/env python3
"""Netlist copy without some output ports."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, flags=re.S)
    if not header:
        sys.exit(f"FAIL no module header in {args.netlist}")

    # Take each port out of the header and declare it as a wire
    ports = [port.strip() for port in header.group(2).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit(f"FAIL {args.netlist} has no port {name}")
        ports.remove(name)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            sys.exit(f"FAIL no output declaration of {name} in {args.netlist}")
    start, end = header.span(2)
    text = text[:start] + ",\n    ".join(ports) + text[end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"remove ports: {', '.join(args.port)} taken off {header.group(1)} in {args.output}")


if __name__ == "__main__":
    main()
