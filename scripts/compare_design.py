#!/usr/bin/env python3
"""Design file of a derivative against its base, source by source."""

import argparse
import hashlib
import json
import sys


def fail(message):
    print(f"FAIL sources: {message}")
    sys.exit(1)


def read_design(path):
    try:
        with open(path) as design:
            return json.load(design)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")


def digest(path):
    try:
        with open(path, "rb") as source:
            return hashlib.sha256(source.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read source {path}: {error.strerror}")


parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("derived")
parser.add_argument("--files", type=int, default=1, help="number of sources that must differ")
args = parser.parse_args()

base = read_design(args.base)
derived = read_design(args.derived)
for path, design in ((args.base, base), (args.derived, derived)):
    if not isinstance(design, dict) or not isinstance(design.get("files"), list):
        fail(f"{path} has no list of files")
    print(f"SOURCES {path}: {len(design['files'])} files")

# Sources, position by position
differing = 0
if len(base["files"]) != len(derived["files"]):
    print(f"DIFF files: {len(base['files'])} against {len(derived['files'])}")
    differing += abs(len(base["files"]) - len(derived["files"]))
for index, (base_path, derived_path) in enumerate(zip(base["files"], derived["files"])):
    base_digest = digest(base_path)
    derived_digest = digest(derived_path)
    if base_path != derived_path:
        print(f"DIFF files[{index}] path: {base_path} against {derived_path}")
    if base_digest != derived_digest:
        print(f"DIFF files[{index}] sha256: {base_digest[:16]} against {derived_digest[:16]}")
    if base_path != derived_path or base_digest != derived_digest:
        differing += 1

# Every other key
keys = 0
for key in sorted((set(base) | set(derived)) - {"files"}):
    if key not in base or key not in derived:
        print(f"DIFF key {key}: only in {args.base if key in base else args.derived}")
        keys += 1
    elif base[key] != derived[key]:
        print(f"DIFF key {key}: {json.dumps(base[key])} against {json.dumps(derived[key])}")
        keys += 1

total = max(len(base["files"]), len(derived["files"]))
problems = []
if differing != args.files:
    problems.append(f"{differing} of {total} files differ, expected {args.files}")
if keys:
    problems.append(f"{keys} other keys differ")
if problems:
    fail(", and ".join(problems))
print(f"PASS sources: {differing} of {total} files differ, as expected, and every other key is equal")
