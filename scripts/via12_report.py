#!/usr/bin/env python3
"""Report how the VIA12 vias of a metal-only change differ from its start layout, net by net and by position.

Usage: via12_report.py START.def FINAL.def [LEF ...]

A VIA12 joins an M1 pin to M2. The script reads the routed nets of both DEF files and, for each net of the final
layout, the VIA12 positions that the same net did not hold in the start layout ("new on the net"). It prints:

    via12: start 230163, final 230200 vias
    via12: nets with a VIA12 new on the net: 104
    via12: positions new in the layout (held by no net in the start): 293, on 102 nets
    via12: nets whose new vias all stand where the start had a VIA12 on another net: 2
    via12:   _042996_ at (317.331, 22.527), held in the start by spare_status_tielo, on spare_status_buf4_0/A

With LEF files (the technology and the cell libraries), each new position is also classed by the pin it lands
on: a spare cell's input or output (instances named spare_*) or an existing cell's pin, and the count of each
class is printed.

This is a report for the run records, not a check: it judges nothing. Exit 0 when both files were read and each
held routed nets with VIA12 vias; 2 when a file could not be read or held none, or when a new via could not be
classed although LEF files were given.
"""

import collections
import re
import sys

VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*(VIA12\w*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(text):
    print(f"via12: {text}", file=sys.stderr)
    sys.exit(2)


def read_def(path):
    """Return units, the VIA12 positions of each net, each net's pins, and the components' placements."""
    units = None
    vias = collections.defaultdict(set)
    pins = collections.defaultdict(list)
    places = {}
    section = None
    net = None
    header = False
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("COMPONENTS ") or text.startswith("NETS "):
                section = text.split()[0]
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "COMPONENTS" and text.startswith("- "):
                words = text.split()
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if placed:
                    places[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    header = True
                    pins[net].extend(POINT.findall(text[len(net) + 2:]))
                elif header and text.startswith("("):
                    pins[net].extend(POINT.findall(text))
                if "ROUTED" in text or "NEW" in text or text.startswith("+"):
                    header = False
                for match in VIA.finditer(text):
                    vias[net].add((int(match.group(1)), int(match.group(2))))
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    if not vias:
        fail(f"{path}: no routed net holds a VIA12")
    return units, vias, pins, places


def read_lefs(paths):
    """Return each macro's size and its pins' directions and M1 rectangles (in microns, in the macro's frame)."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": "INPUT", "rects": []}
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and layer == "M1":
                    macros[macro]["pins"][pin]["rects"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return macros


def transform(rect, size, origin, orient):
    """Place a macro-frame rectangle (microns) at the instance's origin and orientation."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        points = [(x0, y0), (x1, y1)]
    elif orient == "FS":
        points = [(x0, height - y0), (x1, height - y1)]
    elif orient == "S":
        points = [(width - x0, height - y0), (width - x1, height - y1)]
    elif orient == "FN":
        points = [(width - x0, y0), (width - x1, y1)]
    else:
        return None
    xs = sorted(point[0] + origin[0] for point in points)
    ys = sorted(point[1] + origin[1] for point in points)
    return xs[0], ys[0], xs[1], ys[1]


def landing(net, position, pins, places, macros, units):
    """Return (instance, pin, class) of the pin of the net whose M1 shape holds the position, or None."""
    x, y = position[0] / units, position[1] / units
    for instance, pin in pins.get(net, []):
        if instance == "PIN" or instance not in places:
            continue
        master, px, py, orient = places[instance]
        macro = macros.get(master)
        if macro is None or pin not in macro["pins"] or macro["size"] is None:
            continue
        for rect in macro["pins"][pin]["rects"]:
            box = transform(rect, macro["size"], (px / units, py / units), orient)
            if box and box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6:
                direction = "output" if macro["pins"][pin]["direction"] == "OUTPUT" else "input"
                kind = "spare" if instance.startswith("spare_") else "existing"
                return instance, pin, f"{kind} cell {direction}"
    return None


def main():
    if len(sys.argv) < 3:
        fail("usage: via12_report.py START.def FINAL.def [LEF ...]")
    try:
        units, start, _, _ = read_def(sys.argv[1])
        final_units, final, pins, places = read_def(sys.argv[2])
        macros = read_lefs(sys.argv[3:])
    except OSError as error:
        fail(str(error))
    if final_units != units:
        fail("the two DEF files have different units")
    owners = collections.defaultdict(set)
    for net, positions in start.items():
        for position in positions:
            owners[position].add(net)
    count = lambda table: sum(len(positions) for positions in table.values())
    print(f"via12: start {count(start)}, final {count(final)} vias")
    new = {net: positions - start.get(net, set()) for net, positions in final.items()}
    new = {net: positions for net, positions in new.items() if positions}
    print(f"via12: nets with a VIA12 new on the net: {len(new)}")
    fresh = {net: {p for p in positions if p not in owners} for net, positions in new.items()}
    fresh = {net: positions for net, positions in fresh.items() if positions}
    print(f"via12: positions new in the layout (held by no net in the start): "
          f"{len(set().union(*fresh.values())) if fresh else 0}, on {len(fresh)} nets")
    moved = sorted(net for net in new if net not in fresh)
    print(f"via12: nets whose new vias all stand where the start had a VIA12 on another net: {len(moved)}")
    for net in moved:
        for position in sorted(new[net]):
            where = landing(net, position, pins, places, macros, units) if macros else None
            on = f", on {where[0]}/{where[1]}" if where else ""
            print(f"via12:   {net} at ({position[0] / units:.3f}, {position[1] / units:.3f}), held in the start by "
                  f"{' '.join(sorted(owners[position]))}{on}")
    removed = {net: positions - final.get(net, set()) for net, positions in start.items()}
    removed = {net: positions for net, positions in removed.items() if positions}
    print(f"via12: nets that lost a VIA12 they held in the start: {len(removed)}")
    if macros:
        classes = collections.Counter()
        unclassed = []
        for net, positions in fresh.items():
            for position in positions:
                where = landing(net, position, pins, places, macros, units)
                if where is None:
                    unclassed.append((net, position))
                else:
                    classes[where[2]] += 1
        for name in sorted(classes):
            print(f"via12: new positions on {'an' if name[0] in 'aeiou' else 'a'} {name} pin: {classes[name]}")
        if unclassed:
            for net, position in unclassed[:10]:
                print(f"via12: new via of {net} at {position} lands on no pin of the net", file=sys.stderr)
            fail(f"{len(unclassed)} new positions could not be classed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
