#!/usr/bin/env python3
"""ECO check of a layout against its reference layout"""

import argparse
import re
import sys
from collections import Counter

BUFFER_MASTER = re.compile(r"^(BUF|HB\dx|CKINV|INV)")
SCAN_MASTER = re.compile(r"^SDF")
SPARE_NAME = re.compile(r"^spare_(\w+)_([a-z0-9]+)_\d+$")


def read_listing(path):
    layout = {"inst": {}, "clock": set(), "clock_output": {}, "net": {}, "bterm": {}, "sbox": Counter(),
              "fillers": 0, "sink": {}, "outline": {}, "arrival": {}}
    complete = False
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            try:
                complete |= read_line(layout, line.rstrip("\n").split("\t"))
            except (ValueError, IndexError):
                raise ValueError(f"{path} line {number} unparsed: {line.strip()[:80]}")
    if not complete:
        raise ValueError(f"{path} ends before its last line")
    if not layout["inst"] or not layout["net"]:
        raise ValueError(f"{path} lists no instances or nets")
    return layout


def read_line(layout, fields):
    """Add one listing line to the layout; true for the end line."""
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
        if len(fields) > 2:
            layout["clock_output"][fields[1]] = fields[2]
    elif kind == "net":
        name, clock, wire, pins = fields[1:]
        layout["net"][name] = {"clock": clock == "1", "wire": wire, "pins": pins}
    elif kind == "bterm":
        layout["bterm"][fields[1]] = tuple(fields[2:])
    elif kind == "sbox":
        layout["sbox"][tuple(fields[1:])] += 1
    elif kind == "fillers":
        layout["fillers"] = int(fields[1])
    elif kind == "sink":
        layout["sink"][fields[1]] = fields[2]
    elif kind == "outline":
        layout["outline"][fields[1]] = tuple(int(value) for value in fields[2:])
    elif kind == "arrival":
        layout["arrival"][fields[1]] = float(fields[2])
    elif kind == "end":
        return True
    return False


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


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def examples(names, count=5):
    names = sorted(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="listing of the reference layout")
    parser.add_argument("--reference-name", default="base", help="name of the reference layout in the report")
    parser.add_argument("--eco", required=True, help="listing of the ECO layout")
    parser.add_argument("--figures", required=True, help="stage report figures of the ECO layout")
    parser.add_argument("--max-added", type=int, default=2500)
    parser.add_argument("--max-touched-pct", type=float, default=3.0)
    parser.add_argument("--max-hold-area-pct", type=float, default=10.0)
    parser.add_argument("--functional", action="store_true",
                        help="a change of function: cells may be removed, and the clock tree may gain and lose the "
                             "sinks of new and removed registers and gain leaf buffers that drive new registers only")
    parser.add_argument("--max-arrival-shift-ps", type=float,
                        help="largest change of a kept register or SRAM clock arrival at SS")
    arguments = parser.parse_args()
    reference = arguments.reference_name

    try:
        print(f"eco_check: reading {arguments.base}")
        base = read_listing(arguments.base)
        print(f"eco_check: reading {arguments.eco}")
        eco = read_listing(arguments.eco)
        figures = read_figures(arguments.figures)
        if arguments.max_arrival_shift_ps is not None:
            for name, layout in ((arguments.base, base), (arguments.eco, eco)):
                untimed = set(layout["sink"]) - set(layout["arrival"])
                if not layout["sink"] or untimed:
                    raise ValueError(f"{name} gives no clock arrival for {len(untimed)} of "
                                     f"{len(layout['sink'])} clock pins")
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
    print(f"eco_check: instances in the {reference} {len(base_cells)}, in the ECO {len(eco_cells)}")
    print(f"eco_check: cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, "
          f"moved {len(moved)} ({len(resized & moved)} of them resized too)")

    # Spare cells count as added cells, and are reported alone by kind
    spares = {name: SPARE_NAME.match(name) for name in added if name.startswith("spare_")}
    if spares:
        kinds = Counter(match.group(2) if match else "unnamed" for match in spares.values())
        clusters = {match.group(1) for match in spares.values() if match}
        print(f"eco_check: spare cells {len(spares)} in {len(clusters)} clusters: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    share = f" ({len(spares)} spare cells, {len(added) - len(spares)} others)" if spares else ""
    verdict.check(len(added) <= arguments.max_added, f"cells added {len(added)}{share}, at most {arguments.max_added}")
    base_registers = {instance_of(pin) for pin, kind in base["sink"].items() if kind == "register"}
    eco_registers = {instance_of(pin) for pin, kind in eco["sink"].items() if kind == "register"}
    new_registers = eco_registers & added
    removed_registers = base_registers & removed
    if arguments.functional:
        spare_registers = {name for name in new_registers if name in spares}
        print(f"eco_check: registers added {len(new_registers)}"
              + (f" ({len(spare_registers)} spare flops)" if spare_registers else "")
              + f", removed {len(removed_registers)}, {len(base_registers)} in the {reference}, "
              f"{len(eco_registers)} in the ECO")
        # Scan lockup latches may come with the new stitching
        plain = {name for name in new_registers if not SCAN_MASTER.match(eco["inst"][name]["master"])
                 and not name.startswith("scan_lockup")}
        verdict.check(not plain, f"new registers without scan {len(plain)} of {len(new_registers)}"
                      + (f" ({examples(plain)})" if plain else ""))
    else:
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
    print(f"eco_check: hold buffers {base_hold} in the {reference}, {eco_hold} in the ECO, "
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

    # Outline
    if base["outline"] or eco["outline"]:
        changed = {kind for kind in base["outline"].keys() | eco["outline"].keys()
                   if base["outline"].get(kind) != eco["outline"].get(kind)}
        verdict.check(not changed, f"outline boxes changed {len(changed)} of {len(base['outline'])}"
                      + (f" ({examples(changed)})" if changed else ""))

    if arguments.functional:
        check_clock_tree_functional(base, eco, added, removed, new_registers, verdict)
    else:
        check_clock_tree_frozen(base, eco, verdict)

    if arguments.max_arrival_shift_ps is not None:
        check_arrivals(base, eco, arguments.max_arrival_shift_ps, verdict)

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


def check_clock_tree_frozen(base, eco, verdict):
    """The clock tree exactly as in the reference: its cells, the pins and wires of its nets."""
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


def check_clock_tree_functional(base, eco, added, removed, new_registers, verdict):
    """The reference clock tree with only the sinks of new and removed registers, and new leaf buffers."""
    new_register_pins = {pin for pin in eco["sink"] if instance_of(pin) in new_registers}

    # Reference clock tree cells keep master, place and orientation
    changed = set()
    for name in base["clock"]:
        before, after = base["inst"][name], eco["inst"].get(name)
        if name not in eco["clock"] or after is None or (before["master"], before["place"]) != (
                after["master"], after["place"]):
            changed.add(name)
    verdict.check(not changed, f"clock tree cells changed {len(changed)} of {len(base['clock'])}"
                  + (f" ({examples(changed)})" if changed else ""))

    # New clock tree cells must be buffers that drive new registers only
    new_cells = eco["clock"] - base["clock"]
    leaf_buffers = set()
    for name in new_cells:
        net = eco["net"].get(eco["clock_output"].get(name, ""))
        loads = {pin for pin in net["pins"].split() if instance_of(pin) != name} if net else set()
        if name in added and BUFFER_MASTER.match(eco["inst"][name]["master"]) and loads \
                and loads <= new_register_pins:
            leaf_buffers.add(name)
    print(f"eco_check: new clock leaf buffers {len(leaf_buffers)}"
          + (f" ({examples(leaf_buffers)})" if leaf_buffers else ""))
    strays = new_cells - leaf_buffers
    verdict.check(not strays, f"new clock tree cells other than leaf buffers of new registers {len(strays)}"
                  + (f" ({examples(strays)})" if strays else ""))

    # Reference clock nets keep their sinks, but for removed registers, and gain only new registers and buffers
    allowed = new_register_pins | {pin for name, net in eco["net"].items() for pin in net["pins"].split()
                                   if instance_of(pin) in leaf_buffers}
    clock_nets = {name for name, net in base["net"].items() if net["clock"]}
    changed, resunk = set(), set()
    for name in clock_nets:
        before = set(base["net"][name]["pins"].split())
        after = set(eco["net"][name]["pins"].split()) if name in eco["net"] else set()
        kept = {pin for pin in before if instance_of(pin) not in removed}
        if not kept <= after or not after - before <= allowed:
            changed.add(name)
        elif after != before:
            resunk.add(name)
    verdict.check(not changed, f"clock nets with sinks changed beyond new and removed registers {len(changed)} "
                  f"of {len(clock_nets)}" + (f" ({examples(changed)})" if changed else ""))
    print(f"eco_check: clock nets that gained or lost register sinks {len(resunk)}"
          + (f" ({examples(resunk)})" if resunk else ""))
    new_nets = {name for name, net in eco["net"].items() if net["clock"]} - clock_nets
    strays = new_nets - {eco["clock_output"][name] for name in leaf_buffers}
    verdict.check(not strays, f"new clock nets not driven by a new leaf buffer {len(strays)}"
                  + (f" ({examples(strays)})" if strays else ""))

    # Clock wires, for the record
    rerouted = {name for name in clock_nets - changed
                if name in eco["net"] and base["net"][name]["wire"] != eco["net"][name]["wire"]}
    print(f"eco_check: clock nets with changed wires {len(rerouted)} of {len(clock_nets)}, "
          f"{len(rerouted & resunk)} of them with changed sinks")


def check_arrivals(base, eco, limit, verdict):
    """Clock arrival at SS of every register and SRAM clock pin that both layouts hold."""
    pins = {pin for pin in base["sink"].keys() & eco["sink"].keys()
            if instance_of(pin) not in base["clock"] and instance_of(pin) not in eco["clock"]}
    if not pins:
        verdict.check(False, "clock arrival shift: no register or SRAM clock pin in both layouts")
        return
    shifts = {pin: eco["arrival"][pin] - base["arrival"][pin] for pin in pins}
    largest = max(pins, key=lambda pin: (abs(shifts[pin]), pin))
    sizes = sorted(abs(shift) for shift in shifts.values())
    edges = sorted({edge for edge in (0.5, 1.0, 2.0) if edge < limit} | {limit})
    counts = [f"{sum(1 for size in sizes if size <= edges[0])} within {edges[0]:g} ps"]
    for low, high in zip(edges, edges[1:]):
        counts.append(f"{sum(1 for size in sizes if low < size <= high)} from {low:g} to {high:g} ps")
    counts.append(f"{sum(1 for size in sizes if size > limit)} over {limit:g} ps")
    print(f"eco_check: clock arrival shifts at SS of {len(pins)} kept register and SRAM clock pins: "
          + ", ".join(counts))
    print(f"eco_check: clock arrival shift median {sizes[len(sizes) // 2]:.2f} ps, "
          f"99th percentile {sizes[min(len(sizes) - 1, int(0.99 * len(sizes)))]:.2f} ps")
    verdict.check(abs(shifts[largest]) <= limit,
                  f"clock arrival shift {shifts[largest]:+.2f} ps at {largest} "
                  f"({base['arrival'][largest]:.2f} to {eco['arrival'][largest]:.2f} ps), at most {limit:g} ps")


if __name__ == "__main__":
    sys.exit(main())
