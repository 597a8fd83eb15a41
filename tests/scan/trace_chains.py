#!/usr/bin/env python3
"""Scan chain trace through a netlist."""

import argparse
import json
import pathlib
import sys
import time

from netlist import BUFFER, INVERTER, LATCH, SCAN_FLOP, Netlist


def destinations(netlist, net, out_port):
    """Scan inputs and the scan output that a net reaches through buffers, inverters and latches."""
    found = []
    lockups = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == out_port:
            found.append(("out", current, inverted))
        for instance, pin in netlist.loads.get(current, []):
            if instance is None:
                stack.append((pin, inverted))
            elif SCAN_FLOP.match(instance.master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif BUFFER.match(instance.master) and pin == "A":
                stack.append((instance.pins.get("Y"), inverted))
            elif INVERTER.match(instance.master) and pin == "A":
                stack.append((instance.pins.get("Y"), not inverted))
            elif LATCH.match(instance.master) and pin == "D":
                lockups.append(instance.name)
                stack.append((instance.pins.get("Q"), inverted))
    return found, lockups


def trace(netlist, index, max_length):
    """Flops of one chain in shift order, the chain's inversion, its lockup latches and any error."""
    in_port = f"scan_in[{index}]"
    out_port = f"scan_out[{index}]"
    flops = []
    on_chain = set()
    inverted = False
    lockups = []
    net = in_port
    while True:
        found, latches = destinations(netlist, net, out_port)
        lockups += latches
        place = f"after {flops[-1].name}" if flops else f"from {in_port}"
        if not found:
            return flops, inverted, lockups, f"chain {index} ends {place} ({len(flops)} flops) short of {out_port}"
        if len(found) > 1:
            names = ", ".join(item.name if kind == "flop" else item for kind, item, _ in found[:4])
            return flops, inverted, lockups, f"chain {index} forks {place}: {names}"
        kind, item, step_inverted = found[0]
        inverted ^= step_inverted
        if kind == "out":
            return flops, inverted, lockups, None
        if item.name in on_chain:
            return flops, inverted, lockups, f"chain {index} loops back to {item.name}"
        if len(flops) > 4 * max_length:
            return flops, inverted, lockups, f"chain {index} runs past {4 * max_length} flops"
        flops.append(item)
        on_chain.add(item.name)
        if "QN" in item.pins:
            net = item.pins["QN"]
            inverted = not inverted
        else:
            net = item.pins.get("Q")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--domain", action="append", required=True,
                        help="clock and its chains, such as clk=0-9")
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--svh", type=pathlib.Path, required=True)
    parser.add_argument("--json", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Read the expected clock of each chain
    expected = {}
    for entry in args.domain:
        clock, chains = entry.split("=")
        first, _, last = chains.partition("-")
        for index in range(int(first), int(last or first) + 1):
            expected[index] = clock

    # Read the netlist
    start = time.time()
    try:
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"scan trace: {error}")
        return 1
    scan_flops = [instance for instance in netlist.instances.values() if SCAN_FLOP.match(instance.master)]
    print(f"scan trace: {args.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"read in {time.time() - start:.1f} s")

    errors = []
    for port in ("scan_in", "scan_out"):
        width = netlist.ports.get(port, (None, 0))[1]
        if width != len(expected):
            errors.append(f"{port} has {width} bits, expected {len(expected)}")

    # Trace every chain and check its clock
    chains = []
    owner = {}
    for index in sorted(expected):
        flops, inverted, lockups, error = trace(netlist, index, args.max_length)
        if error:
            errors.append(error)
        clocks = sorted({str(netlist.clock_root(flop.pins.get("CLK"))) for flop in flops})
        if flops and clocks != [expected[index]]:
            errors.append(f"chain {index} is clocked by {', '.join(clocks)}, expected {expected[index]}")
        if len(flops) > args.max_length:
            errors.append(f"chain {index} holds {len(flops)} flops, more than {args.max_length}")
        for flop in flops:
            if flop.name in owner:
                errors.append(f"{flop.name} is on chains {owner[flop.name]} and {index}")
            owner[flop.name] = index
        chains.append({"index": index, "clock": expected[index], "length": len(flops), "inverted": inverted,
                       "lockups": lockups, "flops": [flop.name for flop in flops]})
        print(f"scan trace: chain {index:2d} on {','.join(clocks) or '-':5s} {len(flops):5d} flops, "
              f"{'inverted' if inverted else 'not inverted'}, {len(lockups)} lockup latches"
              + (" (broken)" if error else ""))

    # Check that every scan flop is on a chain
    missing = [flop.name for flop in scan_flops if flop.name not in owner]
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")

    by_clock = {}
    for chain in chains:
        by_clock.setdefault(chain["clock"], []).append(chain["length"])
    for clock, lengths in sorted(by_clock.items()):
        print(f"scan trace: {clock}: {len(lengths)} chains, {sum(lengths)} flops, "
              f"lengths {min(lengths)} to {max(lengths)}")

    # Write the chains for the testbench
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps({"netlist": str(args.netlist), "chains": chains}, indent=1))
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
    clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
    args.svh.write_text(
        "// generated by tests/scan/trace_chains.py from " + str(args.netlist) + "\n"
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n"
        f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n")

    for error in errors:
        print(f"scan trace: {error}")
    if errors:
        print(f"scan trace: {len(errors)} problems")
        return 1
    print(f"scan trace: {len(chains)} chains hold all {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
