#!/usr/bin/env python3
"""Picture of where a timing ECO changed cells.

Reads the ECO's DEF and the changes file that its rounds write (one line a
cell: kind, instance, old master, new master), and draws the die outline,
the macros in grey and each changed cell as a red square, as a PNG.

Usage: eco_map.py ECO.def CHANGES.txt OUT.png --lef MACRO.lef ... [--width PIXELS]
"""

import argparse
import re
import struct
import sys
import zlib


def read_def(path):
    """Die box, database units, and each component's master and origin."""
    units = None
    die = None
    places = {}
    in_components = False
    pending = ''
    with open(path) as def_file:
        for line in def_file:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith('COMPONENTS'):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                in_components = False
            elif in_components:
                pending += line
                if ';' not in line:
                    continue
                statement, pending = pending, ''
                match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 statement, re.S)
                if match:
                    places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not places:
        sys.exit(f'ECO MAP FAIL: {path} has no units, die area or placed components')
    return units, die, places


def write_png(path, pixels, width, height):
    """Write rows of RGB triples as an 8-bit PNG."""
    raw = b''.join(b'\x00' + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as png:
        png.write(b'\x89PNG\r\n\x1a\n')
        png.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        png.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('eco_def')
    parser.add_argument('changes')
    parser.add_argument('out')
    parser.add_argument('--width', type=int, default=400)
    parser.add_argument('--lef', action='append', default=[], help='macro LEF, once a file')
    args = parser.parse_args()

    units, die, places = read_def(args.eco_def)
    changed = []
    with open(args.changes) as changes:
        for line in changes:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or fields[1] not in places:
                sys.exit(f'ECO MAP FAIL: unread line or unknown instance in {args.changes}: {line.strip()}')
            changed.append(fields[1])

    width = height = args.width
    scale = width / (die[2] - die[0])
    background, outline, macro, mark = (255, 255, 255), (0, 0, 0), (190, 190, 190), (220, 20, 20)
    pixels = [[background] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[x] = colour

    def pixel(x, y):
        return int((x - die[0]) * scale), int((y - die[1]) * scale)

    # Macros: the components whose master has a SIZE in one of the macro LEFs given
    macro_sizes = {}
    for lef in args.lef:
        name = None
        with open(lef) as lef_file:
            for line in lef_file:
                fields = line.split()
                if fields[:1] == ['MACRO']:
                    name = fields[1]
                elif fields[:1] == ['SIZE'] and name:
                    macro_sizes[name] = (float(fields[1]), float(fields[3]))
    if not macro_sizes:
        sys.exit('ECO MAP FAIL: no macro size read from the LEFs given')
    macros = 0
    for master, x, y in places.values():
        if master in macro_sizes:
            size = macro_sizes[master]
            x0, y0 = pixel(x, y)
            fill(x0, y0, x0 + int(size[0] * units * scale), y0 + int(size[1] * units * scale), macro)
            macros += 1
    for name in changed:
        _, x, y = places[name]
        x0, y0 = pixel(x, y)
        fill(x0 - 1, y0 - 1, x0 + 1, y0 + 1, mark)
    fill(0, 0, width - 1, 0, outline)
    fill(0, height - 1, width - 1, height - 1, outline)
    fill(0, 0, 0, height - 1, outline)
    fill(width - 1, 0, width - 1, height - 1, outline)
    write_png(args.out, pixels, width, height)
    print(f'ECO MAP {len(changed)} changed cells and {macros} macros drawn in {args.out}')


if __name__ == '__main__':
    main()
