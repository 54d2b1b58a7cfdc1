#!/usr/bin/env python3
"""ECO check of a layout against its routed base"""

import argparse
import sys
from collections import Counter


def read_listing(path):
    layout = {"inst": {}, "clock": set(), "net": {}, "bterm": {}, "sbox": Counter(), "fillers": 0}
    complete = False
    with open(path) as listing:
        for line in listing:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "inst":
                name, master, x, y, orient, status, cell_kind, area = fields[1:]
                layout["inst"][name] = {
                    "master": master,
                    "place": (int(x), int(y), orient),
                    "status": status,
                    "kind": cell_kind,
                    "area": float(area),
                }
            elif kind == "clock":
                layout["clock"].add(fields[1])
            elif kind == "net":
                name, clock, wire, pins = fields[1:]
                layout["net"][name] = {"clock": clock == "1", "wire": wire, "pins": pins}
            elif kind == "bterm":
                layout["bterm"][fields[1]] = tuple(fields[2:])
            elif kind == "sbox":
                layout["sbox"][tuple(fields[1:])] += 1
            elif kind == "fillers":
                layout["fillers"] = int(fields[1])
            elif kind == "end":
                complete = True
    if not complete:
        raise ValueError(f"{path} ends before its last line")
    if not layout["inst"] or not layout["net"]:
        raise ValueError(f"{path} lists no instances or nets")
    return layout


def read_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            name, _, value = line.strip().partition(" ")
            figures[name] = value
    return figures


class Verdict:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        if passed:
            print(f"eco_check: PASS {text}")
        else:
            print(f"eco_check: FAIL {text}")
            self.failed += 1


def examples(names, count=5):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="listing of the routed base")
    parser.add_argument("--eco", required=True, help="listing of the ECO layout")
    parser.add_argument("--figures", required=True, help="stage report figures of the ECO layout")
    parser.add_argument("--max-added", type=int, default=2500)
    parser.add_argument("--max-touched-pct", type=float, default=3.0)
    parser.add_argument("--max-hold-area-pct", type=float, default=10.0)
    arguments = parser.parse_args()

    try:
        print(f"eco_check: reading {arguments.base}")
        base = read_listing(arguments.base)
        print(f"eco_check: reading {arguments.eco}")
        eco = read_listing(arguments.eco)
        figures = read_figures(arguments.figures)
    except (OSError, ValueError) as error:
        print(f"eco_check: FAIL cannot run: {error}")
        print("eco_check: FAIL")
        return 1
    verdict = Verdict()

    # Count changed instances
    base_cells = {name for name, inst in base["inst"].items() if inst["kind"] != "macro"}
    eco_cells = {name for name, inst in eco["inst"].items() if inst["kind"] != "macro"}
    added = eco_cells - base_cells
    removed = base_cells - eco_cells
    kept = base_cells & eco_cells
    resized = {name for name in kept if base["inst"][name]["master"] != eco["inst"][name]["master"]}
    moved = {name for name in kept if base["inst"][name]["place"] != eco["inst"][name]["place"]}
    touched = resized | moved
    touched_pct = 100.0 * len(touched) / len(base_cells)
    print(f"eco_check: instances in the base {len(base_cells)}, in the ECO {len(eco_cells)}")
    print(f"eco_check: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"moved {len(moved)} ({len(resized & moved)} of them resized too)")
    verdict.check(len(added) <= arguments.max_added,
                  f"cells added {len(added)}, at most {arguments.max_added}")
    verdict.check(not removed, f"cells removed {len(removed)}, none allowed"
                  + (f" ({examples(removed)})" if removed else ""))
    verdict.check(touched_pct <= arguments.max_touched_pct,
                  f"instances resized or moved {len(touched)}, {touched_pct:.2f}% of {len(base_cells)}, "
                  f"at most {arguments.max_touched_pct:g}%")

    # Hold buffer area against cell area
    cells = [inst for inst in eco["inst"].values() if inst["kind"] == "cell"]
    cell_area = sum(inst["area"] for inst in cells)
    hold_area = sum(inst["area"] for name, inst in eco["inst"].items()
                    if inst["kind"] == "cell" and name.startswith("hold"))
    hold_pct = 100.0 * hold_area / cell_area
    base_hold = sum(1 for name, inst in base["inst"].items() if inst["kind"] == "cell" and name.startswith("hold"))
    eco_hold = sum(1 for name, inst in eco["inst"].items() if inst["kind"] == "cell" and name.startswith("hold"))
    print(f"eco_check: hold buffers {base_hold} in the base, {eco_hold} in the ECO, "
          f"{hold_area:.1f} um2 of {cell_area:.1f} um2 cell area")
    verdict.check(hold_pct <= arguments.max_hold_area_pct,
                  f"hold buffer area {hold_pct:.2f}% of cell area, at most {arguments.max_hold_area_pct:g}%")

    # Macros
    base_macros = {name: inst for name, inst in base["inst"].items() if inst["kind"] == "macro"}
    eco_macros = {name: inst for name, inst in eco["inst"].items() if inst["kind"] == "macro"}
    changed = {name for name in base_macros.keys() | eco_macros.keys()
               if base_macros.get(name) != eco_macros.get(name)}
    verdict.check(not changed, f"macros changed {len(changed)} of {len(base_macros)}"
                  + (f" ({examples(changed)})" if changed else ""))

    # Pins
    changed = {name for name in base["bterm"].keys() | eco["bterm"].keys()
               if base["bterm"].get(name) != eco["bterm"].get(name)}
    verdict.check(not changed, f"pins changed {len(changed)} of {len(base['bterm'])}"
                  + (f" ({examples(changed)})" if changed else ""))

    # Power grid
    lost = base["sbox"] - eco["sbox"]
    gained = eco["sbox"] - base["sbox"]
    verdict.check(not lost and not gained,
                  f"power grid shapes removed {sum(lost.values())}, added {sum(gained.values())}, "
                  f"of {sum(base['sbox'].values())}")

    # Clock tree cells
    changed = set(base["clock"] ^ eco["clock"])
    for name in base["clock"] & eco["clock"]:
        before, after = base["inst"][name], eco["inst"][name]
        if (before["master"], before["place"]) != (after["master"], after["place"]):
            changed.add(name)
    verdict.check(not changed, f"clock tree cells changed {len(changed)} of {len(base['clock'])}"
                  + (f" ({examples(changed)})" if changed else ""))

    # Clock nets, by their pins and wires
    clock_nets = {name for name, net in base["net"].items() if net["clock"]}
    clock_nets |= {name for name, net in eco["net"].items() if net["clock"]}
    rewired = {name for name in clock_nets
               if name not in base["net"] or name not in eco["net"]
               or base["net"][name]["pins"] != eco["net"][name]["pins"]}
    rerouted = {name for name in clock_nets - rewired
                if base["net"][name]["wire"] != eco["net"][name]["wire"]}
    verdict.check(not rewired, f"clock nets with changed pins {len(rewired)} of {len(clock_nets)}"
                  + (f" ({examples(rewired)})" if rewired else ""))
    verdict.check(not rerouted, f"clock nets with changed wires {len(rerouted)} of {len(clock_nets)}"
                  + (f" ({examples(rerouted)})" if rerouted else ""))

    # Signal nets rerouted, for the record
    signal_rerouted = sum(1 for name, net in eco["net"].items()
                          if name not in base["net"] or base["net"][name]["wire"] != net["wire"])
    print(f"eco_check: signal nets new or with changed wires {signal_rerouted} of {len(eco['net'])}")

    # Timing of the ECO layout in the flow, on its extracted parasitics
    try:
        setup = float(figures["setup_wns_ps"])
        hold = float(figures["hold_wns_ps"])
        slews = int(figures["slew_violations"])
    except (KeyError, ValueError) as error:
        verdict.check(False, f"flow figures unreadable in {arguments.figures}: {error}")
    else:
        verdict.check(setup >= 0, f"setup slack {setup:+.1f} ps in the flow, at least 0")
        verdict.check(hold >= 0, f"hold slack {hold:+.1f} ps with the ECO's uncertainty in the flow, at least 0")
        verdict.check(slews == 0, f"transition violations {slews} against the ECO's limits in the flow, none allowed")

    print("eco_check: FAIL" if verdict.failed else "eco_check: PASS")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
