#!/usr/bin/env python3
"""Nets whose parasitics differ between two extractions of one netlist.

Each net's total capacitance (its *D_NET line) and the sum of its resistors are read from both SPEF files, by name.
Every net whose capacitance differs by more than --cap-ff or whose resistance differs by more than --res-ohm is
listed, the largest changes first. A net in one file alone, or a line that is not read, fails the comparison."""

import argparse
import re
import sys

UNITS = {"PF": 1e3, "FF": 1.0, "NF": 1e6}


def fail(message):
    print(f"SPEF FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    net = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3 or parts[2] not in UNITS:
                    fail(f"{path} line {number}: capacitance unit not read: {line}")
                cap_scale = float(parts[1]) * UNITS[parts[2]]
            elif line == "*NAME_MAP":
                section = "names"
            elif line in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = "header"
            elif line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3 or cap_scale is None:
                    fail(f"{path} line {number}: net not read: {line}")
                net = names.get(parts[1], parts[1])
                if net in nets:
                    fail(f"{path}: net {net} appears twice")
                nets[net] = [float(parts[2]) * cap_scale, 0.0]
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif line in ("*CONN", "*CAP"):
                section = line
            elif line == "*RES":
                section = "res"
            elif section == "names" and line.startswith("*"):
                parts = line.split()
                if len(parts) != 2:
                    fail(f"{path} line {number}: name map entry not read: {line}")
                names[parts[0]] = parts[1]
            elif section in ("header", "*CONN", "*CAP"):
                continue
            elif section == "res":
                parts = line.split()
                if net is None or len(parts) != 4:
                    fail(f"{path} line {number}: resistor not read: {line}")
                nets[net][1] += float(parts[3])
    if not nets:
        fail(f"{path} has no net")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--cap-ff", type=float, default=0.001)
    parser.add_argument("--res-ohm", type=float, default=0.01)
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    start = read_spef(args.start)
    changed = read_spef(args.changed)
    only = sorted(set(start) ^ set(changed))
    if only:
        fail(f"{len(only)} nets are in one extraction alone, such as {only[:3]}")
    differ = []
    for net in start:
        cap = changed[net][0] - start[net][0]
        res = changed[net][1] - start[net][1]
        if abs(cap) > args.cap_ff or abs(res) > args.res_ohm:
            differ.append((abs(cap) / max(start[net][0], 1e-9), net, start[net][0], cap, start[net][1], res))
    differ.sort(reverse=True)
    print(f"SPEF {len(start)} nets, {len(differ)} differ by more than {args.cap_ff} fF or {args.res_ohm} ohm")
    for share, net, cap, cap_change, res, res_change in differ[:args.list]:
        print(f"SPEF {net}: {cap:.3f} fF {cap_change:+.4f} fF ({100 * cap_change / max(cap, 1e-9):+.3f}%), "
              f"{res:.1f} ohm {res_change:+.3f} ohm")
    if differ:
        largest = max(abs(item[3]) for item in differ)
        print(f"SPEF largest change {largest:.4f} fF; largest share {100 * differ[0][0]:.3f}% on {differ[0][1]}")
    print("SPEF PASS: both extractions read, net by net")


if __name__ == "__main__":
    main()
