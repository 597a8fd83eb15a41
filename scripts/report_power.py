#!/usr/bin/env python3
"""Power breakdown of a signed-off layout"""

import argparse
import collections
import csv
import json
import os
import re
import sys

# Sign-off adds the macros' assumed power (12 x 1.2 and 4 x 0.8 mW, or 16 x 1.2 mW with the result banks on the
# register file) to the total, and the instance table holds only the switching of their read-data nets.
MACRO_ASSUMED_MW = 12 * 1.2 + 4 * 0.8
SUPPLY_V = 0.63
CLOCK_HZ = 1.067e9
FIGURES = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "switching_power_mw", "internal_power_mw", "leakage_power_mw", "power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = {"tree": "clock_power_mw", "gate": "clock_power_mw", "flop": "sequential_power_mw",
          "logic": "combinational_power_mw", "hold": "combinational_power_mw",
          "repair": "combinational_power_mw", "macro": "macro_power_mw"}
GROUP_NAMES = {"clock_power_mw": "clock buffers and gates", "sequential_power_mw": "flip-flops",
               "combinational_power_mw": "logic, hold and repair buffers",
               "macro_power_mw": "assumed macro power plus macro read data"}
REPAIR = re.compile(r"^(rebuffer|split|input|output|wire|max_length|max_cap|load_slew|fanout)\d+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


def short(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "", name.split("$")[0]).split(".")
    if len(parts) == 1:
        return "top"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def is_output(cell, pin):
    if cell.startswith("fake"):
        return pin.startswith(("rd_out", "rdata_out"))
    return pin in OUTPUT_PINS


def is_flop(cell):
    return cell.startswith(("SDFH", "DFF"))


def is_buffer(cell):
    return re.match(r"(BUF|INV|CKINV|HB)", cell) is not None


def opened(folder, path):
    full = os.path.join(folder, path)
    if not os.path.isfile(full):
        fail(f"missing file {full}")
    return open(full)


def read_figures(folder):
    with opened(folder, "report.json") as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except ValueError as error:
            fail(f"report.json does not parse: {error}")
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report.json has no figure {key}")
    return figures


def read_instances(folder):
    rows = {}
    with opened(folder, "power/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in COLUMNS:
            if column not in header:
                fail(f"instances.tsv has no column {column}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"instances.tsv line {number}: expected {len(header)} fields, found {len(fields)}")
            try:
                name, cell = fields[index[0]], fields[index[1]]
                rows[name] = (cell, *[float(fields[i]) * 1e3 for i in index[2:]])
            except ValueError:
                fail(f"instances.tsv line {number}: unparsed power value in {line.strip()}")
    if not rows:
        fail("instances.tsv has no rows")
    return rows


def read_activity(folder):
    rates = {}
    with opened(folder, "activity/activity.tcl") as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            try:
                rates[unescape(match.group(1))] = float(match.group(2))
            except (AttributeError, ValueError):
                fail(f"activity.tcl line {number}: unparsed {line.strip()}")
    if not rates:
        fail("activity.tcl sets no activity")
    return rates


def read_spef(folder):
    names, caps = {}, {}
    with opened(folder, "parasitics/SS.spef") as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*D_NET"):
                fields = line.split()
                try:
                    caps[names.get(fields[1], unescape(fields[1]))] = float(fields[2])
                except (IndexError, ValueError):
                    fail(f"SS.spef line {number}: unparsed {line.strip()}")
            elif line.startswith("*") and line[1:2].isdigit() and not caps:
                fields = line.split()
                if len(fields) != 2:
                    fail(f"SS.spef line {number}: unparsed name map entry {line.strip()}")
                names[fields[0]] = unescape(fields[1])
    if not caps:
        fail("SS.spef has no D_NET")
    return caps


def read_netlist(folder):
    with opened(folder, "layout/final.v") as handle:
        text = handle.read()
    instances, ports = {}, {}
    for number, statement in enumerate(text.split(";")[1:], 1):
        statement = statement.strip()
        if not statement or statement == "endmodule" or statement.startswith("wire "):
            continue
        match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            if match.group(2) is None:
                ports[match.group(4)] = match.group(1)
            for bit in range(int(match.group(3) or 0), int(match.group(2) or -1) + 1):
                ports[f"{match.group(4)}[{bit}]"] = match.group(1)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"final.v statement {number}: unparsed {statement[:80]}")
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            nets = [unescape(net) for net in value.strip().strip("{}").split(",") if net.strip()]
            if len(nets) == 1 and "{" not in value:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
        instances[unescape(match.group(2))] = (match.group(1), pins)
    return instances, ports


def add(table, key, row):
    entry = table.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for i in range(4):
        entry[i + 1] += row[i + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("--csv")
    parser.add_argument("--macro-mw", type=float, default=MACRO_ASSUMED_MW)
    parser.add_argument("--without-figures", action="store_true",
                        help="sum the instance table where sign-off's power check gave no figures")
    args = parser.parse_args()
    folder = args.signoff_dir
    macro_mw = args.macro_mw

    # Read sign-off's own files
    print(f"POWER reading {folder}")
    figures = None if args.without_figures else read_figures(folder)
    rows = read_instances(folder)
    print(f"POWER {len(rows)} instances in power/instances.tsv")
    rates = read_activity(folder)
    print(f"POWER {len(rates)} pin activities in activity/activity.tcl")
    caps = read_spef(folder)
    print(f"POWER {len(caps)} nets in parasitics/SS.spef")
    instances, ports = read_netlist(folder)
    print(f"POWER {len(instances)} instances and {len(ports)} port bits in layout/final.v")
    missing = [name for name in instances if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv, the first {missing[0]}")

    # Connect drivers and sinks
    drivers, sinks = {}, collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
        else:
            sinks[name].append(("port", name))
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = (name, pin)
            else:
                sinks[net].append((name, pin))

    # Trace the clock tree from the clock ports
    clock_nets, tree, gates, flop_gated, stray = {}, {}, {}, {}, []
    queue = collections.deque([("clk", False), ("pclk", False)])
    while queue:
        net, gated = queue.popleft()
        if net is None or net in clock_nets:
            continue
        clock_nets[net] = gated
        for name, pin in sinks[net]:
            cell, pins = instances.get(name, ("port", {}))
            if cell.startswith("ICG") and pin == "CLK":
                gates[name] = gated
                queue.append((pins.get("GCLK"), True))
            elif is_buffer(cell) and pin == "A":
                tree[name] = gated
                queue.append((pins.get("Y"), gated))
            elif is_flop(cell) and pin == "CLK":
                flop_gated[name] = gated
            elif not (cell.startswith("fake") and pin in ("clk", "rclk", "wclk")):
                stray.append(f"{name}.{pin}")
    print(f"POWER clock tree: {len(clock_nets)} nets, {len(tree)} buffers, {len(gates)} gates, "
          f"{len(flop_gated)} flip-flops, {len(stray)} other clock loads" + "".join(" " + pin for pin in stray[:5]))

    # Sort every instance into its class
    kinds, classes, repairs = {}, {}, collections.Counter()
    for name, row in rows.items():
        cell = row[0]
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            kind, key = "filler", "fillers, taps, decaps"
        elif cell.startswith("fake"):
            kind, key = "macro", "macro read data"
        elif cell.startswith("ICG"):
            kind, key = "gate", f"clock gate {short(cell)}"
        elif is_flop(cell):
            if name not in flop_gated:
                fail(f"flip-flop {name} is not reached from clk or pclk")
            kind = "flop"
            key = f"flip-flops {unit_of(name)} {'gated' if flop_gated[name] else 'free-running'}"
        elif name in tree:
            kind = "tree"
            key = f"clock buffers {'behind gates' if tree[name] else 'above gates'} {short(cell)}"
        elif name.startswith("hold"):
            kind, key = "hold", "hold buffers"
        elif REPAIR.match(name):
            kind, key = "repair", "repair buffers"
            repairs[re.sub(r"\d+$", "", name)] += 1
        else:
            kind, key = "logic", None
        kinds[name] = kind
        classes[name] = key

    # Attribute logic to the nearest register, clock gate or macro input that its output reaches
    print("POWER logic with a hierarchical name keeps its own unit; flat logic takes the unit of the nearest "
          "flip-flop D/RESETN/SETN, clock gate ENA or macro input (fewest cells) that its output reaches "
          "through logic, hold and repair buffers")
    attributed = {name: f"logic {unit_of(name)}" for name, kind in kinds.items()
                  if kind == "logic" and "." in name}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        kind = kinds[name]
        for pin, net in pins.items():
            if (kind == "flop" and pin in ("D", "RESETN", "SETN")) or (kind == "gate" and pin == "ENA") \
                    or (kind == "macro" and not is_output(cell, pin) and pin not in ("clk", "rclk", "wclk")):
                queue.append((net, f"logic {unit_of(name)}"))
    seen = set()
    while queue:
        net, key = queue.popleft()
        name = drivers.get(net, ("port",))[0]
        if name in seen or kinds.get(name) not in ("logic", "hold", "repair"):
            continue
        seen.add(name)
        attributed.setdefault(name, key)
        cell, pins = instances[name]
        queue.extend((pin_net, key) for pin, pin_net in pins.items() if not is_output(cell, pin))
    unattributed = 0
    for name, kind in kinds.items():
        if kind == "logic":
            classes[name] = attributed.get(name, "logic unattributed")
            unattributed += name not in attributed

    # Sum the classes, and sign-off's groups from them
    table, groups = {}, collections.defaultdict(float)
    for name, row in rows.items():
        add(table, classes[name], row)
        groups[GROUPS.get(kinds[name])] += row[4]
    groups["macro_power_mw"] += macro_mw
    total = sum(entry[4] for entry in table.values())
    print(f"POWER {len(table)} classes, {unattributed} logic cells unattributed (they reach no register, "
          "clock gate enable or macro input)")
    print("POWER repair buffer prefixes: " + ", ".join(f"{key} {count}" for key, count in sorted(repairs.items())))

    # Estimate every net's switching power from its wire capacitance and its driver's toggle rate
    nets, by_class, unrated = [], collections.defaultdict(float), 0
    for net, cap in caps.items():
        if net not in drivers:
            fail(f"net {net} of SS.spef has no driver in final.v")
        name, pin = drivers[net]
        rate = rates.get(pin if name == "port" else f"{name}.{pin}")
        if rate is None:
            unrated += 1
            continue
        power = cap * 1e-12 * rate * SUPPLY_V ** 2 / 2 * 1e3
        cell = "port" if name == "port" else instances[name][0]
        loads = sinks[net]
        if net in clock_nets:
            kind = "clock behind gates" if clock_nets[net] else "clock above gates"
        elif cell.startswith("fake"):
            kind = "macro read data"
        elif name.startswith("hold") or (loads and all(load[1] in ("SI", "SE") for load in loads)):
            kind = "scan/hold"
        else:
            kind = "other signals"
        by_class[kind] += power
        nets.append((power, net, cap * 1e3, rate / CLOCK_HZ, len(loads), short(cell), kind))
    if unrated:
        fail(f"{unrated} driven nets have no activity on their driver")
    nets.sort(reverse=True)

    # Print the figures, the classes and the busiest nets
    if figures:
        cell_power = figures["power_mw"] - macro_mw
        print("\nSign-off figures (mW)")
        for key in FIGURES:
            print(f"  {key:26s} {figures[key]:9.3f}")
        print(f"  {f'cell power (power - {macro_mw:.1f})':26s} {cell_power:9.3f}")
    print("\nSign-off groups from the classes (mW)")
    for key, text in GROUP_NAMES.items():
        print(f"  {key:26s} {groups[key]:9.4f}  {text}" + (f", sign-off {figures[key]:.4f}" if figures else ""))
    print(f"\n{'Class':58s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s}")
    for key in sorted(table):
        entry = table[key]
        print(f"{key:58s} {entry[0]:6d} {entry[1]:9.4f} {entry[2]:9.4f} {entry[3]:9.4f} {entry[4]:9.4f}")
    print(f"{'all classes':58s} {len(rows):6d} {'':9s} {'':9s} {'':9s} {total:9.4f}")
    families = {}
    for key, entry in table.items():
        family = re.sub(r"^(clock (buffers (above|behind) gates|gate)|logic|flip-flops) .*?( gated| free-running)?$",
                        r"\1\4", key)
        families.setdefault(family, [0] * 5)
        families[family] = [total_value + value for total_value, value in zip(families[family], entry)]
    print("\nSubtotals")
    for key in sorted(families):
        entry = families[key]
        print(f"{key:58s} {entry[0]:6d} {entry[1]:9.4f} {entry[2]:9.4f} {entry[3]:9.4f} {entry[4]:9.4f}")
    print(f"\n{'Net':58s} {'fF':>7s} {'per cyc':>7s} {'fanout':>6s} {'driver':>12s} {'mW':>8s}  class")
    for power, net, cap, toggles, fanout, cell, kind in nets[:20]:
        print(f"{net[:58]:58s} {cap:7.2f} {toggles:7.3f} {fanout:6d} {cell:>12s} {power:8.4f}  {kind}")
    print("\nNet switching estimate by class (wire capacitance only, mW)")
    for kind in sorted(by_class):
        print(f"  {kind:20s} {by_class[kind]:8.4f}")
    print(f"  {'all nets':20s} {sum(by_class.values()):8.4f}")

    # Write the classes and the busiest nets as CSV
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["section", "name", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                             "cap_ff", "toggles_per_cycle", "fanout", "driver_cell", "net_class"])
            for key in FIGURES if figures else []:
                writer.writerow(["signoff", key, "", "", "", "", f"{figures[key]:.6f}"])
            for key in sorted(table):
                entry = table[key]
                writer.writerow(["class", key, entry[0]] + [f"{value:.6f}" for value in entry[1:]])
            for power, net, cap, toggles, fanout, cell, kind in nets[:20]:
                writer.writerow(["net", net, "", "", f"{power:.6f}", "", "", f"{cap:.3f}", f"{toggles:.4f}",
                                 fanout, cell, kind])
        print(f"POWER wrote {args.csv}")

    # Give the instance table's total where sign-off has no figures to compare
    if not figures:
        print(f"POWER TOTAL: {total + macro_mw:.4f} mW, the instance table's {total:.4f} mW and the macros' assumed "
              f"{macro_mw:.1f} mW; sign-off gave no power figures to compare the classes with")
        return

    # Fail when the classes do not add up
    if abs(total - cell_power) > 0.01:
        fail(f"classes add up to {total:.4f} mW, sign-off's cell power is {cell_power:.4f} mW")
    print(f"POWER PASS: classes add up to {total:.4f} mW, sign-off's cell power is {cell_power:.4f} mW")


if __name__ == "__main__":
    main()
