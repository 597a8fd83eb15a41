#!/usr/bin/env python3
"""Abstract with supply pins on the top's layer"""

import re
import sys

# Pin shape offsets turned by the DEF orientation of the pin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def supply_straps(def_text, layer):
    """Return {net: (use, [(x1, y1, x2, y2) in microns])} for the supply pins' shapes on the layer."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M).group(1))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S).group(1)
    supplies = {}
    for entry in re.finditer(r"^\s*- \S+ \+ NET (\S+)(.*?) ;$", pins, re.M | re.S):
        net, body = entry.groups()
        use = re.search(r"\+ USE (\w+)", body)
        if not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        rects = supplies.setdefault(net, (use.group(1), []))[1]
        for port in re.split(r"\+ PORT\b", body):
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                continue
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            shape = r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
            for found in re.finditer(shape, port):
                if found.group(1) != layer:
                    continue
                x1, y1, x2, y2 = (int(value) for value in found.groups()[1:])
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                rects.append(tuple(value / units for value in (min(xs), min(ys), max(xs), max(ys))))
    return {net: (use, keep_outer(rects)) for net, (use, rects) in supplies.items()}


def keep_outer(rects):
    """Drop the rectangles that lie inside another one, such as a strap's end stubs."""
    rects = sorted(set(rects))
    return [rect for rect in rects if not any(other != rect and inside(rect, other) for other in rects)]


def inside(rect, other):
    return other[0] <= rect[0] and other[1] <= rect[1] and rect[2] <= other[2] and rect[3] <= other[3]


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def supply_pin(net, use, layer, rects):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", f"      LAYER {layer} ;"]
    lines += [f"        RECT  {' '.join(number(value) for value in rect)} ;" for rect in rects]
    lines += ["    END", f"  END {net}", ""]
    return "\n".join(lines)


def open_layer(obstructions, layer):
    """Remove one layer and its rectangles from an OBS section."""
    kept = []
    current = None
    for line in obstructions.splitlines(keepends=True):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            current = found.group(1)
        elif re.match(r"\s*END\b", line):
            current = None
        if current != layer:
            kept.append(line)
    return "".join(kept)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: abstract_lef.py ABSTRACT.lef LAYOUT.def SUPPLY_LAYER OUT.lef")
    abstract_path, def_path, layer, out_path = sys.argv[1:]
    lef = open(abstract_path).read()
    def_text = open(def_path).read()
    straps = supply_straps(def_text, layer)
    if not straps or not all(rects for _, rects in straps.values()):
        sys.exit(f"abstract_lef: {def_path} has no supply pin on {layer}")

    # Refuse a layout that routes signals on the supply layer, which the abstract leaves open
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    if nets and re.search(r"(?:ROUTED|NEW) " + re.escape(layer) + r" ", nets.group(1)):
        sys.exit(f"abstract_lef: {def_path} routes signals on {layer}")

    # Drop the supply pins that the abstract has, on whatever layers
    pin = re.compile(r"^  PIN (\S+)\n(.*?)^  END \1\n", re.M | re.S)
    supply = re.compile(r"^\s*USE (POWER|GROUND) ;", re.M)
    signals = sum(1 for found in pin.finditer(lef) if not supply.search(found.group(2)))
    lef = pin.sub(lambda found: "" if supply.search(found.group(2)) else found.group(0), lef)

    # Write the supplies on the layer alone, ahead of the obstructions
    # The layer carries nothing but the straps, so it is taken out of the obstructions and the top may land on it.
    obstructions = re.search(r"^  OBS\n.*?^  END\n", lef, re.M | re.S)
    if not obstructions:
        sys.exit(f"abstract_lef: {abstract_path} has no OBS section")
    pins = "".join(supply_pin(net, use, layer, rects) for net, (use, rects) in sorted(straps.items()))
    lef = lef[:obstructions.start()] + pins + open_layer(obstructions.group(0), layer) + lef[obstructions.end():]
    open(out_path, "w").write(lef)

    supplies = ", ".join(f"{net} {len(rects)} straps" for net, (_, rects) in sorted(straps.items()))
    print(f"Wrote {out_path}: {signals} signal pins, {supplies} on {layer}, {layer} left out of the obstructions")


if __name__ == "__main__":
    main()
