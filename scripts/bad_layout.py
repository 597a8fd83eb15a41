#!/usr/bin/env python3
"""Copy of a DEF with one fault, for checks that must fail: a pin on the south edge, a macro moved onto
another, the VDD pins of every cell left open, a signal wire lifted from the top signal layer to the next, a
share of the standard cells swapped to SLVT, one M9 strap of a supply net taken out, a supply pin's shapes over
one M9 strap taken out, the first special wire of a supply net on a layer taken out, or a supply via moved by 1 um."""

import re
import sys


def pin_south(text, pin):
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    middle = (int(die.group(1)) + int(die.group(3))) // 2
    pattern = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )\w+( ;)", re.M | re.S)
    return pattern.subn(lambda found: f"{found.group(1)}{middle} {die.group(2)}{found.group(2)}N{found.group(3)}", text, 1)


def macro_overlap(text, master):
    places = list(re.finditer(r"^(\s*- \S+ " + re.escape(master) + r" \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \))", text, re.M))
    if len(places) < 2:
        return text, 0
    first, second = places[0], places[1]
    moved = f"{second.group(1)}{first.group(2)} {int(first.group(3)) + 1000}{second.group(4)}"
    return text[:second.start()] + moved + text[second.end():], 1


def supply_open(text, net):
    return re.subn(r"(^\s*- " + re.escape(net) + r" .*?)\( \* " + re.escape(net) + r" \) ", r"\1", text, 1, flags=re.M)


def layer_up(text, layer):
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    if not nets:
        return text, 0
    above = f"M{int(layer[1:]) + 1}"
    wire = re.compile(r"((?:ROUTED|NEW) )" + re.escape(layer) + r"( )")
    found = wire.search(text, nets.end())
    if not found:
        return text, 0
    return text[:found.start()] + found.group(1) + above + found.group(2) + text[found.end():], 1


def vt_swap_percent(text, percent):
    cells = list(re.finditer(r"^(\s*- \S+ \S+_ASAP7_75t_)(L|R)( )", text, re.M))
    cells = [cell for cell in cells if not re.match(r"\s*- \S+ (TAPCELL|FILLER|DECAP)", cell.group(0))]
    wanted = int(len(cells) * float(percent) / 100) + 1
    if wanted > len(cells):
        return text, 0
    step = len(cells) / wanted
    chosen = {int(index * step) for index in range(wanted)}
    pieces = []
    last = 0
    for index, cell in enumerate(cells):
        if index in chosen:
            pieces.append(text[last:cell.start()] + cell.group(1) + "SL" + cell.group(3))
            last = cell.end()
    pieces.append(text[last:])
    return "".join(pieces), 1


def strap_remove(text, place):
    net, x = place.split(":")
    x = round(float(x) * 1000)
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.M | re.S)
    start = re.compile(r"^\s*- " + re.escape(net) + r" \(", re.M).search(text, section.start())
    if not start:
        return text, 0
    end = re.compile(r";\s*$", re.M).search(text, start.end())
    strap = re.compile(r"^\s*NEW M9 \d+ \+ SHAPE STRIPE \( " + str(x) + r" -?\d+ \) \( " + str(x) + r" -?\d+ \)\n", re.M)
    found = strap.search(text, start.end(), end.start())
    if not found:
        return text, 0
    return text[:found.start()] + text[found.end():], 1


def pin_remove(text, place):
    # The pin's shapes are given from its placed origin, so the strap's centre is found from there
    net, x = place.split(":")
    x = round(float(x) * 1000)
    section = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.M | re.S)
    pin = re.compile(r"^\s*- " + re.escape(net) + r" \+ NET .*?;\n", re.M | re.S).search(text, section.start(), section.end())
    if not pin:
        return text, 0
    body = pin.group(0)
    origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;", body)
    if not origin:
        return text, 0
    shape = re.compile(r"^\s*\+ LAYER M9 \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)\n", re.M)
    kept = []
    count = 0
    for line in body.splitlines(keepends=True):
        found = shape.match(line)
        if found and (int(found.group(1)) + int(found.group(2))) // 2 + int(origin.group(1)) == x:
            count += 1
            continue
        kept.append(line)
    if not count:
        return text, 0
    return text[:pin.start()] + "".join(kept) + text[pin.end():], 1


def special_remove(text, place):
    net, layer = place.split(":")
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.M | re.S)
    start = re.compile(r"^\s*- " + re.escape(net) + r" \(", re.M).search(text, section.start())
    if not start:
        return text, 0
    end = re.compile(r";\s*$", re.M).search(text, start.end())
    wire = re.compile(r"^\s*NEW " + re.escape(layer) + r" \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\n", re.M)
    found = wire.search(text, start.end(), end.start())
    if not found:
        return text, 0
    return text[:found.start()] + text[found.end():], 1


def via_shift(text, place):
    # Move the first via of the net at the given x by 1 um in y
    net, x = place.split(":")
    x = round(float(x) * 1000)
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.M | re.S)
    start = re.compile(r"^\s*- " + re.escape(net) + r" \(", re.M).search(text, section.start())
    if not start:
        return text, 0
    end = re.compile(r";\s*$", re.M).search(text, start.end())
    via = re.compile(r"^(\s*NEW \S+ 0 \+ SHAPE STRIPE \( " + str(x) + r" )(-?\d+)( \) \S+\n)", re.M)
    found = via.search(text, start.end(), end.start())
    if not found:
        return text, 0
    return text[:found.start()] + found.group(1) + str(int(found.group(2)) + 1000) + found.group(3) + text[found.end():], 1


def macro_flip(text, name):
    # Mirror the first macro whose name holds the text about the y axis, which turns its pins the other way
    found = re.compile(r"^(\s*- \S*" + re.escape(name) + r"\S* fake\w+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )N( ;)", re.M).search(text)
    if not found:
        return text, 0
    return text[:found.start()] + found.group(1) + "FN" + found.group(2) + text[found.end():], 1


def bar_vias_remove(text, name):
    # Take away the VDD vias to M5 on the lowest supply bar of the first macro whose name holds the text
    macro = re.compile(r"^\s*- \S*" + re.escape(name) + r"\S* fake\w+ \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", re.M).search(text)
    if not macro:
        return text, 0
    left, bottom = int(macro.group(1)), int(macro.group(2))
    section = re.search(r"^SPECIALNETS \d+ ;.*?^END SPECIALNETS", text, re.M | re.S)
    start = re.compile(r"^\s*- VDD \(", re.M).search(text, section.start())
    end = re.compile(r";\s*$", re.M).search(text, start.end())
    via = re.compile(r"^\s*NEW M4 0 \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) VIA45\S*\n", re.M)
    found = [match for match in via.finditer(text, start.end(), end.start())
             if left <= int(match.group(1)) <= left + 8360 and int(match.group(2)) >= bottom]
    if not found:
        return text, 0
    lowest = min(int(match.group(2)) for match in found)
    for match in reversed([match for match in found if int(match.group(2)) == lowest]):
        text = text[:match.start()] + text[match.end():]
    return text, 1


source, target, fault, name = sys.argv[1:5]
faults = {"pin-south": pin_south, "macro-overlap": macro_overlap, "supply-open": supply_open, "layer-up": layer_up,
          "vt-swap-percent": vt_swap_percent, "strap-remove": strap_remove, "pin-remove": pin_remove,
          "special-remove": special_remove, "via-shift": via_shift, "macro-flip": macro_flip,
          "bar-vias-remove": bar_vias_remove}
text = open(source).read()
spoiled, count = faults[fault](text, name)
if count != 1:
    sys.exit(f"{fault}: nothing to change for {name} in {source}")
open(target, "w").write(spoiled)
print(f"Wrote {target} with {fault} on {name}")
