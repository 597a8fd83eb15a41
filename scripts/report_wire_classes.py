#!/usr/bin/env python3
"""Routed wire length by class of net."""

import os
import re
import sys

CLASSES = ["clock", "scan-shift", "scan-enable", "scan-and-function", "macro", "port", "other"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASSING = re.compile(r"^(BUF|HB)")


def fail(reason):
    print(f"WIRE FAILED: {reason}")
    sys.exit(1)


# Read cell classes and pin directions from the kit's LEFs
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF at {path}")
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"block": False, "outputs": set()}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    if not masters:
        fail("no cell in the LEFs")
    return masters


# Split a DEF section into its statements
def statements(text, section):
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.S | re.M)
    if not found:
        fail(f"no {section} section")
    parts = [part.split() for part in found.group(2).split(";")]
    parts = [part for part in parts if part]
    if len(parts) != int(found.group(1)):
        fail(f"{section} lists {found.group(1)} entries and holds {len(parts)}")
    return parts


# Add up the routed segments of one net by layer
def routed_length(words, net):
    lengths = {}
    index = 0
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            point = words[index + 1:end]
            if len(point) not in (2, 3) or layer is None:
                fail(f"unparsed point {' '.join(words[index:end + 1])} in {net}")
            x, y = point[0], point[1]
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                step = abs(x - previous[0]) + abs(y - previous[1])
                lengths[layer] = lengths.get(layer, 0) + step
            else:
                if "*" in (x, y):
                    fail(f"a path of {net} starts at {x} {y}")
                x, y = int(x), int(y)
            previous = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", index)
            index = end + 1
            continue
        if word == "+":
            break
        index += 1
    return lengths


if len(sys.argv) != 2:
    fail("usage: report_wire_classes.py DEF")
def_path = sys.argv[1]
if not os.path.exists(def_path):
    fail(f"no DEF at {def_path}")
platform = os.environ.get("PLATFORM_DIR")
if not platform:
    fail("PLATFORM_DIR is not set")
lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_128x64")]
masters = read_lefs(lefs)
with open(def_path) as layout:
    text = layout.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not units:
    fail("no UNITS line")
micron = int(units.group(1))

# Read the cells and the ports
cells = {}
for words in statements(text, "COMPONENTS"):
    if words[2] not in masters:
        fail(f"{words[1]} is a {words[2]}, which no LEF defines")
    cells[words[1]] = words[2]
ports = {}
for words in statements(text, "PINS"):
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    ports[words[1]] = direction
print(f"WIRE read {len(cells)} cells and {len(ports)} ports of {def_path}")

# Read each net's pins, use and routed length
nets = {}
driven_by = {}
for words in statements(text, "NETS"):
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    start = next((i for i, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")), None)
    lengths = routed_length(words[start:], name) if start is not None else {}
    loads = []
    driver = None
    for inst, pin in pins:
        if inst == "PIN":
            if ports.get(pin) == "INPUT":
                driver = ("port", pin)
            else:
                loads.append(("port", pin))
        elif inst not in cells:
            fail(f"{name} reaches {inst}, which is no cell")
        elif pin in masters[cells[inst]]["outputs"]:
            driver = (inst, pin)
        else:
            loads.append((inst, pin))
    nets[name] = {"use": use, "pins": pins, "loads": loads, "lengths": lengths}
    if driver and driver[0] != "port":
        driven_by[driver[0]] = name
if not any(net["lengths"] for net in nets.values()):
    fail("no net is routed")


# Return the loads that a net reaches through buffers
def final_loads(name):
    found = []
    pending = [name]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in nets[current]["loads"]:
            if inst != "port" and PASSING.match(cells[inst]) and inst in driven_by:
                pending.append(driven_by[inst])
            else:
                found.append((inst, pin))
    return found


# Sort each net into its class
# A net takes the first class that fits, so a scan net that also reaches a macro counts as scan.
totals = {kind: {"nets": 0, "length": 0, "layers": {}, "hold_nets": 0, "hold_length": 0} for kind in CLASSES}
for name, net in nets.items():
    loads = final_loads(name)
    load_pins = {pin for inst, pin in loads if inst != "port"}
    scan_out = any(inst == "port" and pin.startswith("scan_out") for inst, pin in loads)
    if net["use"] == "CLOCK":
        kind = "clock"
    elif loads and all(pin == "SI" or (inst == "port" and pin.startswith("scan_out")) for inst, pin in loads):
        kind = "scan-shift"
    elif loads and all(pin == "SE" for inst, pin in loads):
        kind = "scan-enable"
    elif "SI" in load_pins or scan_out:
        kind = "scan-and-function"
    elif any(inst != "PIN" and masters[cells[inst]]["block"] for inst, pin in net["pins"]):
        kind = "macro"
    elif any(inst == "PIN" for inst, pin in net["pins"]):
        kind = "port"
    else:
        kind = "other"
    length = sum(net["lengths"].values())
    entry = totals[kind]
    entry["nets"] += 1
    entry["length"] += length
    for layer, value in net["lengths"].items():
        entry["layers"][layer] = entry["layers"].get(layer, 0) + value
    if any(re.match(r"^hold\d+$", inst) for inst, pin in net["pins"]):
        entry["hold_nets"] += 1
        entry["hold_length"] += length

# Print each class and the total, by layer
used = sorted({layer for entry in totals.values() for layer in entry["layers"]}, key=LAYERS.index)


def layer_text(layers):
    return " ".join(f"{layer} {layers.get(layer, 0) / micron:.0f}" for layer in LAYERS if layer in used)


all_length = sum(entry["length"] for entry in totals.values())
all_layers = {}
for kind in CLASSES:
    entry = totals[kind]
    for layer, value in entry["layers"].items():
        all_layers[layer] = all_layers.get(layer, 0) + value
    print(f"WIRE {kind:<18} {entry['nets']:6d} nets {entry['length'] / micron:10.1f} um "
          f"({100.0 * entry['length'] / all_length:4.1f}%), {entry['hold_nets']} nets with a hold buffer "
          f"{entry['hold_length'] / micron:.1f} um; {layer_text(entry['layers'])}")
print(f"WIRE total              {len(nets):6d} nets {all_length / micron:10.1f} um; {layer_text(all_layers)}")
