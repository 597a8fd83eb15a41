#!/usr/bin/env python3
"""The grid's metal-only change in DEF.

metal-only START CHANGED: every section of the two DEFs is the same, but the supply nets' special wiring and the
supply pins, and there only M9 wires, V8 vias and M9 pin shapes may differ.

pattern NAME=DEF ...: the M9 wires, V8 vias and M9 supply pin shapes of each layout are those of the first.

Shapes are compared as sets of (net, layer, geometry), a via by its bottom routing layer's cut (a via on Mk is on Vk)
and its definition's name."""

import collections
import re
import sys

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|FILLS|GROUPS|REGIONS|VIAS|NONDEFAULTRULES"
                     r"|PINPROPERTIES|SCANCHAINS|STYLES) (\d+) ;$(.*?)^END \1$", re.M | re.S)
CHANGED_LAYERS = {"M9", "V8"}


def fail(message):
    print(f"GRID FAIL: {message}")
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    sections = {}
    rest = []
    last = 0
    for found in SECTION.finditer(text):
        sections[found.group(1)] = found.group(3)
        rest.append(text[last:found.start()])
        last = found.end()
    rest.append(text[last:])
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if needed not in sections:
            fail(f"{path} has no {needed} section")
    return sections, "".join(rest)


def entries(body, path, section):
    """Split a section into its entries by name, each with its text."""
    found = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", body, re.M | re.S):
        name = entry.group(1)
        if name in found:
            fail(f"{path}: {section} {name} appears twice")
        found[name] = entry.group(2)
    return found


def special_shapes(body, path):
    """Return {net: Counter of (layer, shape)} for the special wiring."""
    shapes = {}
    for name, text in entries(body, path, "SPECIALNETS").items():
        counter = collections.Counter()
        for element in re.split(r"\+ ROUTED |\bNEW ", text)[1:]:
            element = element.strip().rstrip(";").strip()
            wire = re.match(r"(\S+) (\d+)(?: \+ SHAPE (\S+))? ((?:\( [-\d* ]+ \) ?)+)(\S+)?\s*(?:\+.*)?$", element, re.S)
            if not wire:
                fail(f"{path}: special wire of {name} not read: {element[:80]}")
            layer, width, shape, points, via = wire.groups()
            points = " ".join(points.split())
            if via:
                cut = re.fullmatch(r"M(\d+)", layer)
                if not cut:
                    fail(f"{path}: via {via} of {name} on {layer}")
                counter[(f"V{cut.group(1)}", f"{via} {points} {shape}")] += 1
            else:
                counter[(layer, f"{width} {points} {shape}")] += 1
        if not counter:
            fail(f"{path}: special net {name} has no wiring")
        shapes[name] = counter
    return shapes


def pin_shapes(text, path, name):
    """Return a Counter of (layer, absolute rectangle) for a pin placed with orientation N."""
    origin = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not origin or origin.group(3) != "N":
        fail(f"{path}: pin {name} is not placed with orientation N")
    x0, y0 = int(origin.group(1)), int(origin.group(2))
    counter = collections.Counter()
    for shape in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        counter[(shape.group(1), (x0 + x1, y0 + y1, x0 + x2, y0 + y2))] += 1
    if not counter:
        fail(f"{path}: pin {name} has no shape")
    return counter


def supply_pins(pins, path):
    return {name: pin_shapes(text, path, name) for name, text in pins.items()
            if re.search(r"\+ USE (POWER|GROUND)", text)}


def differences(first, second):
    """Per layer, the shapes only in the first and only in the second."""
    layers = collections.defaultdict(lambda: [0, 0])
    for (layer, _), count in (first - second).items():
        layers[layer][0] += count
    for (layer, _), count in (second - first).items():
        layers[layer][1] += count
    return layers


def metal_only(start_path, changed_path):
    start, start_rest = read_def(start_path)
    changed, changed_rest = read_def(changed_path)
    failures = []
    if start_rest != changed_rest:
        failures.append("the header, die area, rows, tracks or another line outside the sections differs")
    for section in sorted(set(start) | set(changed)):
        if section in ("PINS", "SPECIALNETS"):
            continue
        if start.get(section) != changed.get(section):
            failures.append(f"section {section} differs")
        else:
            count = len(entries(start[section], start_path, section)) if section != "VIAS" else None
            print(f"GRID {section}: the same" + (f", {count} entries" if count is not None else ""))

    # Signal pins as they were, supply pins changed only on M9
    start_pins = entries(start["PINS"], start_path, "PINS")
    changed_pins = entries(changed["PINS"], changed_path, "PINS")
    if set(start_pins) != set(changed_pins):
        failures.append(f"pins differ in name: {sorted(set(start_pins) ^ set(changed_pins))[:5]}")
    start_supplies = supply_pins(start_pins, start_path)
    changed_supplies = supply_pins(changed_pins, changed_path)
    signals = [name for name in start_pins if name not in start_supplies]
    moved = [name for name in signals if start_pins[name] != changed_pins.get(name)]
    if moved:
        failures.append(f"{len(moved)} signal pins differ: {moved[:5]}")
    print(f"GRID PINS: {len(signals) - len(moved)} of {len(signals)} signal pins the same")
    for name in sorted(set(start_supplies) | set(changed_supplies)):
        layers = differences(start_supplies.get(name, collections.Counter()),
                             changed_supplies.get(name, collections.Counter()))
        for layer, (removed, added) in sorted(layers.items()):
            line = f"{name} pin {layer} {removed} shapes removed, {added} added"
            if layer != "M9":
                failures.append(line)
            else:
                print(f"GRID PINS: {line}")

    # Special wiring changed only on M9 and V8
    start_wires = special_shapes(start["SPECIALNETS"], start_path)
    changed_wires = special_shapes(changed["SPECIALNETS"], changed_path)
    if set(start_wires) != set(changed_wires):
        failures.append(f"special nets differ in name: {sorted(set(start_wires) ^ set(changed_wires))}")
    for name in sorted(set(start_wires) & set(changed_wires)):
        layers = differences(start_wires[name], changed_wires[name])
        same = sum(count for (layer, _), count in (start_wires[name] & changed_wires[name]).items())
        for layer, (removed, added) in sorted(layers.items()):
            line = f"{name} {layer} {removed} removed, {added} added"
            if layer not in CHANGED_LAYERS:
                failures.append(line)
            else:
                print(f"GRID SPECIALNETS: {line}")
        print(f"GRID SPECIALNETS: {name} {same} shapes the same")
    # Each added via's landing on M8 and on M9 within a strap of its own net, so that the M8 mask does not change
    vias = via_landings(changed.get("VIAS", ""), changed_path)
    for name in sorted(set(start_wires) & set(changed_wires)):
        added = changed_wires[name] - start_wires[name]
        strips = {layer: [wire_rect(shape, changed_path) for (wire_layer, shape) in changed_wires[name]
                          if wire_layer == layer] for layer in ("M8", "M9")}
        inside_count = 0
        for (layer, shape), count in added.items():
            if layer != "V8":
                continue
            via, points = shape.split(" ", 1)
            x, y = (int(value) for value in re.findall(r"-?\d+", points)[:2])
            if via not in vias:
                failures.append(f"{name} V8 via {via} has no definition in the VIAS section")
                continue
            for landing, (half_x, half_y) in zip(("M8", "M9"), vias[via]):
                rect = (x - half_x, y - half_y, x + half_x, y + half_y)
                if not any(outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]
                           for outer in strips[landing]):
                    failures.append(f"{name} V8 via at {x} {y}: its {landing} landing lies outside the {landing} straps")
            inside_count += count
        if inside_count:
            print(f"GRID V8: {name} {inside_count} vias added, each landing within an M8 and an M9 strap of {name}, "
                  "so the M8 mask is as it was")
    for failure in failures:
        print(f"GRID FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("GRID PASS: only M9 and V8 shapes and the supply pins' M9 shapes differ")


def via_landings(body, path):
    """Return {via: ((half width, half height) on M8, the same on M9)} for the generated M8 to M9 vias."""
    landings = {}
    for name, text in entries(body, path, "VIAS").items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if not layers or (layers.group(1), layers.group(3)) != ("M8", "M9"):
            continue
        numbers = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2)):
            found = re.search(r"\+ " + key + r"((?: -?\d+){" + str(count) + r"})", text)
            if not found:
                fail(f"{path}: via {name} has no {key}")
            numbers[key] = [int(value) for value in found.group(1).split()]
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", text):
            fail(f"{path}: via {name} has an origin, offset or pattern, which this check does not read")
        cut_x, cut_y = numbers["CUTSIZE"]
        space_x, space_y = numbers["CUTSPACING"]
        rows, columns = numbers["ROWCOL"]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = numbers["ENCLOSURE"]
        landings[name] = ((width // 2 + bottom_x, height // 2 + bottom_y), (width // 2 + top_x, height // 2 + top_y))
    return landings


def wire_rect(shape, path):
    """The rectangle of a straight special wire, given as its width and two points, flush at its ends."""
    width, points = shape.split(" ", 1)
    corners = re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", points)
    if len(corners) != 2 or "*" in corners[0]:
        fail(f"{path}: special wire {shape} is not read as two points")
    (x1, y1), (x2, y2) = corners
    x1, y1 = int(x1), int(y1)
    x2 = x1 if x2 == "*" else int(x2)
    y2 = y1 if y2 == "*" else int(y2)
    half = int(width) // 2
    if x1 == x2:
        return (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    fail(f"{path}: special wire {shape} is not straight")


def top_pattern(path):
    sections, _ = read_def(path)
    wires = special_shapes(sections["SPECIALNETS"], path)
    pins = supply_pins(entries(sections["PINS"], path, "PINS"), path)
    shapes = collections.Counter()
    for name, counter in wires.items():
        for (layer, shape), count in counter.items():
            if layer in CHANGED_LAYERS:
                shapes[(name, "wire", layer, shape)] += count
    for name, counter in pins.items():
        for (layer, rect), count in counter.items():
            if layer == "M9":
                shapes[(name, "pin", layer, rect)] += count
    if not shapes:
        fail(f"{path} has no M9 or V8 supply shape")
    return shapes


def pattern(pairs):
    layouts = []
    for pair in pairs:
        name, _, path = pair.partition("=")
        if not path:
            fail(f"give each layout as NAME=DEF, not {pair}")
        layouts.append((name, top_pattern(path)))
    first_name, first = layouts[0]
    kinds = collections.Counter((net, kind, layer) for net, kind, layer, _ in first.elements())
    print(f"GRID pattern {first_name}: " + ", ".join(f"{net} {kind} {layer} {count}"
                                                     for (net, kind, layer), count in sorted(kinds.items())))
    failures = 0
    for name, shapes in layouts[1:]:
        only_first = first - shapes
        only_this = shapes - first
        for shape in sorted(only_first.elements()):
            print(f"GRID pattern {name}: lacks {' '.join(map(str, shape))} of {first_name}")
        for shape in sorted(only_this.elements()):
            print(f"GRID pattern {name}: has {' '.join(map(str, shape))} beyond {first_name}")
        differ = sum(only_first.values()) + sum(only_this.values())
        failures += differ
        print(f"GRID pattern {name}: {sum(shapes.values())} shapes, {differ} differ from {first_name}")
    if failures:
        print(f"GRID FAIL: {failures} M9 and V8 supply shapes differ between the layouts")
        sys.exit(1)
    print(f"GRID PASS: the {len(layouts)} layouts have one M9 and V8 supply pattern, pins included")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "metal-only":
        metal_only(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 4 and sys.argv[1] == "pattern":
        pattern(sys.argv[2:])
    else:
        sys.exit("usage: compare_grid.py metal-only START.def CHANGED.def | pattern NAME=DEF NAME=DEF ...")


if __name__ == "__main__":
    main()
