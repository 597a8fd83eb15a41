#!/usr/bin/env python3
"""Supply sources of the IR drop setting against the bump map and the routed layout's M9 straps."""

import argparse
import re
import sys
import tomllib

PITCH_UM = 50.0
VDD_OFFSET_UM = 25.0
PAD_HALF_UM = 8.0
STRIPE = re.compile(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)")


def read_layout(path):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS")
    if not units or not die or start < 0 or end < 0:
        sys.exit(f"check_bumps: no units, die area or special nets in {path}")
    scale = float(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale
    straps = {}
    for part in re.split(r"\n\s+- (?=\S+ \()", text[start:end])[1:]:
        net = part.split()[0]
        for found in STRIPE.finditer(part):
            x1, y1, x2, y2 = (int(value) for value in found.groups())
            if x1 == x2 and y2 - y1 > height * scale / 2:
                straps.setdefault(net, []).append(x1 / scale)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"check_bumps: no upright M9 straps of {net} in {path}")
    return width, height, {net: sorted(xs) for net, xs in straps.items()}


def expected_sources(width, height, straps):
    # Each bump feeds the M9 strap of its rail nearest to its centre, at the centre and 8 um either side
    sources = {}
    notes = []
    for net, offset in (("VSS", 0.0), ("VDD", VDD_OFFSET_UM)):
        centres_x = [offset + PITCH_UM * step for step in range(int(width // PITCH_UM) + 1) if offset + PITCH_UM * step <= width]
        centres_y = [offset + PITCH_UM * step for step in range(int(height // PITCH_UM) + 1) if offset + PITCH_UM * step <= height]
        points = []
        for centre_x in centres_x:
            strap = min(straps[net], key=lambda x: (abs(x - centre_x), x))
            if abs(strap - centre_x) > PAD_HALF_UM:
                notes.append(f"{net}: bumps at x {centre_x:g} um feed the strap at x {strap:g} um, "
                             f"{abs(strap - centre_x):.2f} um away, outside the pad")
            for centre_y in centres_y:
                for y in (centre_y - PAD_HALF_UM, centre_y, centre_y + PAD_HALF_UM):
                    if 0 < y < height:
                        points.append(("M9", round(strap, 3), round(y, 3)))
        sources[net] = sorted(points)
    return sources, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("settings")
    args = parser.parse_args()

    width, height, straps = read_layout(args.layout)
    print(f"BUMPS die {width:.2f} x {height:.2f} um, M9 straps VDD at {straps['VDD']}, VSS at {straps['VSS']}")
    with open(args.settings, "rb") as settings:
        power = tomllib.load(settings).get("power", {})
    failures = 0
    sources, notes = expected_sources(width, height, straps)
    for note in notes:
        print(f"BUMPS note: {note}")
    for net, points in sources.items():
        given = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in power.get("sources", {}).get(net, []))
        missing = sorted(set(points) - set(given))
        extra = sorted(set(given) - set(points))
        print(f"BUMPS {net}: {len(points)} points from the bump map, {len(given)} in {args.settings}")
        for point in missing:
            print(f"BUMPS {net}: missing {point}")
        for point in extra:
            print(f"BUMPS {net}: not on the bump map {point}")
        failures += len(missing) + len(extra)
    if failures:
        print(f"BUMPS FAIL: {failures} points differ")
        sys.exit(1)
    print("BUMPS PASS: the sources follow the bump map on this outline")


if __name__ == "__main__":
    main()
