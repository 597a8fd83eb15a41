#!/usr/bin/env python3
"""RTL copy with one register's reset removed."""

import argparse
import pathlib
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True)
    parser.add_argument("--file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    # Copy every source
    args.out.mkdir(parents=True, exist_ok=True)
    copies = []
    for source in args.sources:
        copy = args.out / source.name
        shutil.copyfile(source, copy)
        copies.append(copy)

    # Delete the first reset assignment of the register
    target = args.out / args.file.name
    lines = target.read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]*'b0\s*;")
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*reset\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\belse\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            print(f"drop reset: {args.file}:{index + 1}: {line.strip()}")
            del lines[index]
            break
    else:
        sys.exit(f"FAIL no reset assignment of {args.register} in {args.file}")
    target.write_text("".join(lines))

    print(" ".join(str(copy) for copy in copies), file=open(args.out / "files.txt", "w"))


if __name__ == "__main__":
    main()
