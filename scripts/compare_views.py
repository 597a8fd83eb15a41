#!/usr/bin/env python3
"""Timing models of two sets of hand-off views, table by table.

Each Liberty file of the first folder (mxu_MODE_CORNER.lib) is read with its namesake in the second. Every pin's
capacitance and every timing arc's tables (delays, transitions and constraints, in the file's time unit) are
compared. The model writer picks each table's breakpoints from the layout, so the second file's table is taken
at the first one's breakpoints, by linear interpolation between its own (and beyond its last breakpoint along
its last segment). The comparison fails when the arcs or tables differ, or when a value moves by more than
--tolerance-ps or a capacitance by more than --tolerance-ff."""

import argparse
import pathlib
import re
import sys


def fail(message):
    print(f"VIEWS FAIL: {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_model(path):
    text = path.read_text()
    if not re.search(r'time_unit : "1ps"', text):
        fail(f"{path}: the time unit is not 1ps")
    templates = {"scalar": [[0.0]]}
    for found in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        body = found.group(2)
        axes = [numbers(axis.group(1)) for axis in re.finditer(r'index_\d\("([^"]*)"\)', body)]
        templates[found.group(1)] = axes
    figures = {}
    pin = None
    arc = -1
    table = None
    depth = 0
    pin_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        found = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if found:
            pin = found.group(1)
            pin_depth = depth
            arc = -1
        elif pin is not None:
            if stripped == "timing() {":
                arc += 1
            elif found := re.match(r"(related_pin|timing_type|timing_sense) : \"?([^\";]+)\"? ?;", stripped):
                figures[(pin, arc, found.group(1))] = found.group(2)
            elif found := re.match(r"(capacitance|rise_capacitance|fall_capacitance) : ([-0-9.e]+);", stripped):
                figures[(pin, -1, found.group(1))] = float(found.group(2))
            elif found := re.match(r"(\w+)\((\w+)\) \{", stripped):
                table = found.group(1)
                if found.group(2) not in templates:
                    fail(f"{path} line {number}: table template {found.group(2)} is not defined")
                figures[(pin, arc, table)] = (templates[found.group(2)], [])
            elif found := re.match(r'index_(\d)\("([^"]*)"\);', stripped):
                if table is None:
                    fail(f"{path} line {number}: an index outside a table")
                axes = list(figures[(pin, arc, table)][0])
                axes[int(found.group(1)) - 1] = numbers(found.group(2))
                figures[(pin, arc, table)] = (axes, figures[(pin, arc, table)][1])
            elif stripped.startswith("values(") or (table and stripped.startswith('"')):
                if table is None:
                    fail(f"{path} line {number}: values outside a table")
                figures[(pin, arc, table)][1].extend(numbers(stripped))
            if closed and table and stripped.endswith("}"):
                axes, values = figures[(pin, arc, table)]
                size = 1
                for axis in axes:
                    size *= len(axis)
                if size != len(values):
                    fail(f"{path} line {number}: table {table} of {pin} has {len(values)} values for {size} breakpoints")
                table = None
        depth += opened - closed
        if pin is not None and depth <= pin_depth:
            pin = None
    if not figures:
        fail(f"{path} has no pin")
    return figures


def segment(axis, point):
    """The index below which a point falls on an axis, for interpolation along the axis's segment there."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(axes, values, point):
    """A table's value at a point, by linear interpolation on each axis."""
    if len(axes) == 1:
        index, share = segment(axes[0], point[0])
        if len(axes[0]) == 1:
            return values[0]
        return values[index] + share * (values[index + 1] - values[index])
    row, row_share = segment(axes[0], point[0])
    column, column_share = segment(axes[1], point[1])
    width = len(axes[1])

    def at(i, j):
        return values[i * width + j]
    rows = [row] if len(axes[0]) == 1 else [row, row + 1]
    columns = [column] if len(axes[1]) == 1 else [column, column + 1]
    along = []
    for i in rows:
        if len(columns) == 1:
            along.append(at(i, columns[0]))
        else:
            along.append(at(i, columns[0]) + column_share * (at(i, columns[1]) - at(i, columns[0])))
    return along[0] if len(along) == 1 else along[0] + row_share * (along[1] - along[0])


def points(axes):
    if len(axes) == 1:
        return [(x,) for x in axes[0]]
    return [(x, y) for x in axes[0] for y in axes[1]]


def compare(old_path, new_path, tolerance_ps, tolerance_ff):
    old = read_model(old_path)
    new = read_model(new_path)
    if set(old) != set(new):
        missing = sorted(set(old) ^ set(new), key=str)[:3]
        fail(f"{new_path.name}: arcs or tables differ from {old_path}, such as {missing}")
    worst = (0.0, None)
    worst_cap = (0.0, None)
    changed = 0
    for key, value in old.items():
        other = new[key]
        if isinstance(value, str):
            if value != other:
                fail(f"{new_path.name}: {key} is {other}, was {value}")
        elif isinstance(value, float):
            if abs(other - value) > worst_cap[0]:
                worst_cap = (abs(other - value), key)
        else:
            axes, values = value
            other_axes, other_values = other
            if len(axes) != len(other_axes):
                fail(f"{new_path.name}: table {key} has {len(other_axes)} axes, had {len(axes)}")
            for point, first in zip(points(axes), values):
                second = lookup(other_axes, other_values, point)
                if abs(second - first) > 0.005:
                    changed += 1
                if abs(second - first) > worst[0]:
                    worst = (abs(second - first), key)
    print(f"VIEWS {new_path.name}: {changed} table values changed, largest {worst[0]:.2f} ps"
          + (f" ({worst[1][0]}, arc {worst[1][1]}, {worst[1][2]})" if worst[1] else "")
          + f"; pin capacitance largest change {worst_cap[0]:.4f} fF")
    return worst[0] <= tolerance_ps and worst_cap[0] <= tolerance_ff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-ff", type=float, default=0.01)
    args = parser.parse_args()
    old_files = sorted(pathlib.Path(args.old).glob("mxu_*_*.lib"))
    if not old_files:
        fail(f"{args.old} has no timing model")
    failures = 0
    for old_path in old_files:
        new_path = pathlib.Path(args.new) / old_path.name
        if not new_path.exists():
            fail(f"{args.new} has no {old_path.name}")
        if not compare(old_path, new_path, args.tolerance_ps, args.tolerance_ff):
            failures += 1
    if failures:
        fail(f"{failures} of {len(old_files)} models move by more than {args.tolerance_ps} ps or {args.tolerance_ff} fF")
    print(f"VIEWS PASS: {len(old_files)} models within {args.tolerance_ps} ps and {args.tolerance_ff} fF of {args.old}")


if __name__ == "__main__":
    main()
