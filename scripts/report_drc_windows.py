#!/usr/bin/env python3
"""Which of sign-off's DRC windows cover the new M9 straps.

Sign-off's DRC runs the deck on a sample of the die's windows and leaves each window's GDS in its drc folder. Each
window is read with the KLayout module: its extent is that of its V1 to V7 cuts, or where it has none, of its shapes
under 20 um in both directions (supply straps that cross it are kept whole, and the die's outline too), and it covers
a new strap when it holds
M9 (90/0) over the strap's x range; the V8 vias (85/0) it holds there are counted. A window that cannot be read, or
a folder without windows, fails."""

import argparse
import pathlib
import re
import sys

import klayout.db as db

M9 = (90, 0)
V8 = (85, 0)
LONG_UM = 20.0
CUTS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]


def fail(message):
    print(f"DRC FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder")
    parser.add_argument("--strap", action="append", required=True, help="X1:X2 in um, a new strap's edges")
    args = parser.parse_args()
    straps = [tuple(float(value) for value in strap.split(":")) for strap in args.strap]
    windows = sorted(pathlib.Path(args.drc_folder).glob("window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem)))
    if not windows:
        fail(f"{args.drc_folder} has no window")
    covering = 0
    for path in windows:
        layout = db.Layout()
        try:
            layout.read(str(path))
        except RuntimeError as error:
            fail(f"{path}: {error}")
        top = layout.top_cell()
        scale = layout.dbu
        extent = db.Box()
        for layer in CUTS:
            extent += db.Region(top.begin_shapes_rec(layout.layer(*layer))).bbox()
        for index in layout.layer_indexes() if extent.empty() else []:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                if box.width() * scale < LONG_UM and box.height() * scale < LONG_UM:
                    extent += box
                shapes.next()
        if extent.empty():
            fail(f"{path} has no shape to give its extent")
        found = []
        for x1, x2 in straps:
            box = db.Box(round(x1 / scale), extent.bottom, round(x2 / scale), extent.top)
            metal = db.Region(top.begin_shapes_rec(layout.layer(*M9))) & db.Region(box)
            vias = db.Region(top.begin_shapes_rec(layout.layer(*V8))) & db.Region(box)
            if not metal.is_empty():
                found.append(f"{(x1 + x2) / 2:.1f} um ({vias.count()} V8 cuts)")
        if found:
            covering += 1
            print(f"DRC {path.stem}: x {extent.left * scale:.1f} to {extent.right * scale:.1f} um, "
                  f"y {extent.bottom * scale:.1f} to {extent.top * scale:.1f} um, new straps at {', '.join(found)}")
    print(f"DRC {covering} of {len(windows)} windows cover a new strap")


if __name__ == "__main__":
    main()
