"""Compare points of two netlists by simulation"""

import argparse
import re
import sys

import numpy as np

import netlist_sim

SKIPPED_PINS = ("CLK", "SE", "SI")


def base_name(instance):
    return re.sub(r"\$_.*", "", instance)


# Apply a change list (connect, add, remove) to a netlist read by netlist_sim
def apply_changes(netlist, path):
    instances = netlist["instances"]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "add" and len(words) == 3:
                instances[words[1]] = (words[2], {})
            elif words[0] == "remove" and len(words) == 3:
                instances.pop(words[1])
            elif words[0] == "connect" and len(words) == 4:
                if words[1] not in instances:
                    raise SystemExit(f"COMPARE FAIL: {path}:{number}: no instance {words[1]}")
                instances[words[1]][1][words[2]] = words[3]
            elif words[0] == "net" and len(words) == 2:
                continue
            else:
                raise SystemExit(f"COMPARE FAIL: {path}:{number}: cannot read '{line.strip()}'")


# Simulate a netlist with states and inputs shared by name, and return its compare points
def compare_points(netlist, cells, words_of, patterns):
    simulation = netlist_sim.Simulation(netlist, cells)
    sources = {}
    for instance, (master, pins) in netlist["instances"].items():
        cell = cells[master]
        if cell["kind"] in ("register", "latch"):
            value = words_of(("state", base_name(instance)))
            for pin in cell["outputs"]:
                if pin in pins:
                    sources[pins[pin]] = ~value & netlist_sim.ONES if pin.startswith("QN") else value
        elif cell["kind"] in ("macro", "clock_gate"):
            for pin, net in pins.items():
                if pin in cell["outputs"] or net in simulation.undriven:
                    sources[net] = words_of(("pin", base_name(instance), pin))
    for port, direction in netlist["ports"].items():
        if direction == "input":
            sources[port] = words_of(("port", port))
    for port in ("scan_en", "test_mode"):
        if port in netlist["ports"]:
            sources[port] = np.zeros(netlist_sim.WORDS, np.uint64)
    missing = [net for net in simulation.undriven if net not in sources]
    if missing:
        raise SystemExit(f"COMPARE FAIL: {len(missing)} nets have no driver, such as {missing[0]}")
    values = simulation.run(sources)
    points = {}
    for instance, (master, pins) in netlist["instances"].items():
        cell = cells[master]
        if cell["kind"] == "logic":
            continue
        for pin, net in pins.items():
            if pin in cell["outputs"] or pin in SKIPPED_PINS or net in simulation.undriven:
                continue
            points[f"{base_name(instance)}/{pin}"] = values[net]
    for port, direction in netlist["ports"].items():
        if direction == "output":
            points[port] = values[port] if port in values else None
    return points


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("golden")
    arguments.add_argument("candidate")
    arguments.add_argument("--changes", help="change list applied to the candidate")
    arguments.add_argument("--lib", action="append", required=True)
    arguments.add_argument("--ignore", action="append", default=[], help="compare points left out (regex)")
    arguments.add_argument("--expect", help="file of the compare points that must differ (regex a line)")
    options = arguments.parse_args()

    cells = netlist_sim.read_liberty(options.lib)
    generator = np.random.default_rng(7)
    drawn = {}

    def words_of(key):
        if key not in drawn:
            drawn[key] = netlist_sim.random_words(generator)
        return drawn[key]

    print(f"COMPARE: golden {options.golden}")
    golden = compare_points(netlist_sim.read_netlist(options.golden), cells, words_of, None)
    print(f"COMPARE: candidate {options.candidate}")
    candidate_netlist = netlist_sim.read_netlist(options.candidate)
    if options.changes:
        apply_changes(candidate_netlist, options.changes)
        print(f"COMPARE: applied {options.changes}")
    candidate = compare_points(candidate_netlist, cells, words_of, None)

    ignored = [re.compile(pattern) for pattern in options.ignore]
    common = sorted(point for point in golden if point in candidate and not any(p.fullmatch(point) for p in ignored))
    only = sorted(point for point in set(golden) ^ set(candidate) if not any(p.fullmatch(point) for p in ignored))
    differ = [point for point in common
              if golden[point] is None or candidate[point] is None or not np.array_equal(golden[point], candidate[point])]
    print(f"COMPARE: {len(common)} compare points in both, {len(only)} in one only, {len(differ)} differ "
          f"on {64 * netlist_sim.WORDS} random patterns")
    for point in only:
        print(f"COMPARE only in {'golden' if point in golden else 'candidate'}: {point}")
    for point in differ:
        print(f"COMPARE differs: {point}")

    expected = []
    if options.expect:
        with open(options.expect) as stream:
            expected = [re.compile(line.strip()) for line in stream if line.strip() and not line.startswith("#")]
    unexpected = [point for point in differ if not any(p.fullmatch(point.split("/")[0]) for p in expected)]
    unmatched = [p.pattern for p in expected if not any(p.fullmatch(point.split("/")[0]) for point in differ)]
    for point in unexpected:
        print(f"COMPARE unexpected difference: {point}")
    for pattern in unmatched:
        print(f"COMPARE expected difference not seen: {pattern}")
    if only or unexpected or unmatched:
        print("COMPARE FAIL")
        sys.exit(1)
    print("COMPARE PASS")


if __name__ == "__main__":
    main()
