#!/usr/bin/env python3
"""Compare two GDS files of the slice mask layer by mask layer.

Usage: mask_diff.py START.gds FINAL.gds [--metal-only]

For every layer and datatype drawn in either file, the script takes the exclusive-or of the two files' shapes
(flattened under the top cell, in deep mode) and prints one line for each:

    mask: M1 19/0 unchanged
    mask: V1 21/0 changed: 212 polygons of difference, 0.0712 um2

then the list of changed layers. With --metal-only the change must leave every layer at or below M1 as it is,
M1 included: FEOL, V0 and M1 (the cells' pins and the wires on M1). V1 to V9 and M2 to M9, with their pin and
label datatypes, may change; every other layer, the die area and boundary among them, must not.
Layer names come from the ASAP7 platform's KLayout technology file (its layer map); a layer that it does not
name is reported by number and counts as a base layer.

Exit 0 when the comparison ran and, with --metal-only, no base layer or M1 changed; 1 when one did; 2 when a
file could not be read, holds no top cell or no layer, or the layer map could not be read.
"""

import os
import re
import sys

import klayout.db as db

ROUTING = re.compile(r"^(M[2-9]|V[1-9])(\.(LABEL|PIN))?$")


def layer_names():
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"no layer map in {path}")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def region(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main(argv):
    args = [a for a in argv if not a.startswith("--")]
    metal_only = "--metal-only" in argv
    if len(args) != 2 or any(a not in ("--metal-only",) for a in argv if a.startswith("--")):
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    try:
        names = layer_names()
        start, start_top = load(args[0])
        final, final_top = load(args[1])
    except (OSError, RuntimeError, ValueError) as error:
        print(f"mask: cannot run: {error}", file=sys.stderr)
        return 2
    if abs(start.dbu - final.dbu) > 1e-12:
        print(f"mask: cannot run: database units differ ({start.dbu} and {final.dbu})", file=sys.stderr)
        return 2
    keys = set()
    for layout in (start, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    if not keys:
        print("mask: cannot run: no layers", file=sys.stderr)
        return 2
    store = db.DeepShapeStore()
    changed = []
    failed = []
    for key in sorted(keys):
        info = db.LayerInfo(*key)
        name = names.get(key, f"layer {key[0]}/{key[1]}")
        difference = region(start, start_top, info, store) ^ region(final, final_top, info, store)
        count = difference.count()
        if count == 0:
            print(f"mask: {name} {key[0]}/{key[1]} unchanged")
            continue
        area = difference.area() * start.dbu * start.dbu
        print(f"mask: {name} {key[0]}/{key[1]} changed: {count} polygons of difference, {area:.4f} um2")
        changed.append(name)
        if metal_only and not ROUTING.match(name):
            failed.append(name)
    print(f"mask: changed layers: {' '.join(changed) if changed else 'none'}")
    if metal_only:
        if failed:
            print(f"mask: FAIL: a metal-only change altered {' '.join(failed)}")
            return 1
        print("mask: PASS: every layer at or below M1 is unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
