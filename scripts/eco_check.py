#!/usr/bin/env python3
"""ECO check of a layout against its reference layout"""

import argparse
import math
import re
import sys
from collections import Counter

BUFFER_MASTER = re.compile(r"^(BUF|HB\dx|CKINV|INV)")
SCAN_MASTER = re.compile(r"^SDF")
SPARE_NAME = re.compile(r"^spare_(\w+)_([a-z0-9]+)_\d+$")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
SPARE_OUTPUTS = ("Y", "QN")
CORNERS = ("slow", "fast")


def read_listing(path):
    layout = {"inst": {}, "clock": set(), "clock_output": {}, "net": {}, "bterm": {}, "sbox": Counter(),
              "fillers": 0, "fill": {}, "sink": {}, "outline": {}, "arrival": {}}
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
    elif kind == "fill":
        name, master, x, y, orient = fields[1:]
        layout["fill"][name] = (master, int(x), int(y), orient)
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


def plain_name(name):
    """A database name without the escapes that it gives brackets."""
    return re.sub(r"\\(.)", r"\1", name)


def read_patch(path):
    """Registers of a metal-only patch and the kept pins that it names, by plain name."""
    patch = {"registers": {}, "reconnect": set(), "read": set()}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["register"] and len(fields) >= 5:
                patch["registers"][fields[1]] = fields[4]
            elif fields[:1] == ["reconnect"] and len(fields) >= 3:
                patch["reconnect"].add(f"{fields[1]}/{fields[2]}")
            elif fields[:1] == ["connect"] and fields[3:4] == ["pin"] and len(fields) >= 6:
                patch["read"].add(f"{fields[4]}/{fields[5]}")
    if not patch["registers"] and not patch["reconnect"]:
        raise ValueError(f"{path} holds no register and no reconnection")
    patch["read"] = {pin for pin in patch["read"] if instance_of(pin) not in patch["registers"]}
    return patch


def read_spare_map(path):
    """Object that each used spare cell took, by spare name."""
    spare_map = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2:
                spare_map[fields[0]] = fields[1]
            elif fields:
                raise ValueError(f"{path}: unparsed line {line.strip()[:80]}")
    return spare_map


def read_clock_figures(path):
    """Clock transition of each corner and SRAM clock leads from the final figures."""
    rows = {}
    complete = False
    with open(path) as report:
        for line in report:
            fields = line.split()
            if fields == ["end"]:
                complete = True
            elif fields:
                rows.setdefault(fields[0], []).append(fields[1:])
    if not complete:
        raise ValueError(f"{path} ends before its end line")
    figures = {"database": " ".join(rows.get("database", [["unknown"]])[0]), "slew": {}, "lead": []}
    for corner in CORNERS:
        try:
            pins = int(rows[f"clock_pins_{corner}"][0][0])
            slew = rows[f"clock_slew_{corner}_ps"][0]
            figures["slew"][corner] = (float(slew[0]), slew[1] if len(slew) > 1 else "an unnamed pin", pins)
        except (KeyError, IndexError, ValueError):
            raise ValueError(f"{path} gives no clock transition at the {corner} corner")
    try:
        count = int(rows["sram_clock_pins"][0][0])
        figures["lead"] = [(row[0], float(row[1])) for row in rows.get("sram_clock_lead_slow_ps", [])]
    except (KeyError, IndexError, ValueError):
        raise ValueError(f"{path} gives no readable SRAM clock lead")
    if not count or len(figures["lead"]) != count:
        raise ValueError(f"{path} gives {len(figures['lead'])} leads for {count} SRAM clock pins")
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
    parser.add_argument("--metal-only", action="store_true",
                        help="a change in metal only: every cell and fill cell kept as placed, new logic on spare "
                             "cells only, and used spare flops on ungated leaf nets of the clock tree")
    parser.add_argument("--patch", help="patch of a metal-only change, whose reconnections may change kept pins")
    parser.add_argument("--spare-map", help="spare cell that each register of the patch took")
    parser.add_argument("--clock-figures", help="final figures of the ECO layout, for clock transition and SRAM lead")
    parser.add_argument("--max-clock-slew-ps", type=float, default=60.0)
    parser.add_argument("--sram-lead-ps", type=float, nargs=2, default=(30.0, 40.0))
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
        if arguments.metal_only:
            if not arguments.patch:
                raise ValueError("a metal-only check needs the patch")
            for name, layout in ((arguments.base, base), (arguments.eco, eco)):
                if len(layout["fill"]) != layout["fillers"]:
                    raise ValueError(f"{name} places {len(layout['fill'])} of {layout['fillers']} fill cells")
            patch = read_patch(arguments.patch)
            spare_map = read_spare_map(arguments.spare_map) if arguments.spare_map else None
        clock_figures = read_clock_figures(arguments.clock_figures) if arguments.clock_figures else None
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

    if arguments.metal_only:
        check_cells_kept(base, eco, added, removed, resized, moved, verdict)
        new_registers = set()
    else:
        # Spare cells count as added cells, and are reported alone by kind
        spares = {name: SPARE_NAME.match(name) for name in added if name.startswith("spare_")}
        if spares:
            kinds = Counter(match.group(2) if match else "unnamed" for match in spares.values())
            clusters = {match.group(1) for match in spares.values() if match}
            print(f"eco_check: spare cells {len(spares)} in {len(clusters)} clusters: "
                  + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        share = f" ({len(spares)} spare cells, {len(added) - len(spares)} others)" if spares else ""
        verdict.check(len(added) <= arguments.max_added,
                      f"cells added {len(added)}{share}, at most {arguments.max_added}")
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

    if arguments.metal_only:
        used = check_connections(base, eco, patch, verdict)
        check_clock_tree_metal_only(base, eco, used, patch, spare_map, verdict)
    elif arguments.functional:
        check_clock_tree_functional(base, eco, added, removed, new_registers, verdict)
    else:
        check_clock_tree_frozen(base, eco, verdict)

    if arguments.max_arrival_shift_ps is not None:
        check_arrivals(base, eco, arguments.max_arrival_shift_ps, verdict)

    if clock_figures is not None:
        check_clock_figures(clock_figures, arguments.max_clock_slew_ps, arguments.sram_lead_ps, verdict)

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

    # A spare flop's clock is tied until it is used, so it has no arrival to keep
    tied = {pin for pin in pins if instance_of(pin).startswith("spare_") and not math.isfinite(base["arrival"][pin])}
    if tied:
        new = sorted(pin for pin in tied if math.isfinite(eco["arrival"][pin]))
        print(f"eco_check: spare flop clock pins left out of the arrival shift {len(tied)}, "
              f"{len(new)} of them new on the clock tree")
        for pin in new:
            print(f"eco_check: new clock pin {pin} arrives at {eco['arrival'][pin]:.2f} ps at SS")
        pins -= tied
    untimed = {pin for pin in pins if not math.isfinite(base["arrival"][pin] + eco["arrival"][pin])}
    if untimed:
        verdict.check(False, f"clock arrival missing at {len(untimed)} kept register and SRAM clock pins "
                      f"({examples(untimed)})")
        pins -= untimed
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


def check_cells_kept(base, eco, added, removed, resized, moved, verdict):
    """Metal only: every cell, taps and fill included, keeps its master and place."""
    for text, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        verdict.check(not names, f"cells {text} {len(names)}, none allowed"
                      + (f" ({examples(names)})" if names else ""))
    changed = {name for name in base["fill"].keys() | eco["fill"].keys()
               if base["fill"].get(name) != eco["fill"].get(name)}
    verdict.check(not changed, f"fill cells added, removed or moved {len(changed)} of {len(base['fill'])}, "
                  "none allowed" + (f" ({examples(changed)})" if changed else ""))


def pin_nets(layout):
    """Net of every instance pin."""
    nets = {}
    for name, net in layout["net"].items():
        for pin in net["pins"].split():
            if "/" in pin:
                nets[pin] = name
    return nets


def scan_source(layout, nets, net):
    """The spare flop that drives a net through spare buffers, or None."""
    for _ in range(16):
        drivers = [pin for pin in layout["net"][net]["pins"].split()
                   if instance_of(pin).startswith("spare_") and pin.rsplit("/", 1)[1] in SPARE_OUTPUTS]
        if len(drivers) != 1:
            return None
        spare, pin = drivers[0].rsplit("/", 1)
        if pin == "QN":
            return spare
        net = nets.get(f"{spare}/A")
        if net is None:
            return None
    return None


def check_connections(base, eco, patch, verdict):
    """Metal only: new connections on spare cells, and on kept cells only at the pins that the change needs.

    A kept cell may change only at a pin that the patch reconnects or that new logic reads, or at the scan input
    that follows a used spare flop on its chain. Returns the used spare cells."""
    before, after = pin_nets(base), pin_nets(eco)
    changed = {pin for pin in before.keys() | after.keys() if before.get(pin) != after.get(pin)}
    spares = {name for name in eco["inst"] if name.startswith("spare_")}
    used = {instance_of(pin) for pin in changed} & spares

    # Sort the changed pins of kept cells
    reconnected, read, scan_inputs, strays = set(), set(), set(), set()
    for pin in changed:
        if instance_of(pin) in spares:
            continue
        name = plain_name(pin)
        if name in patch["reconnect"]:
            reconnected.add(pin)
        elif name in patch["read"] and before.get(pin) is None:
            read.add(pin)
        elif (pin.endswith("/SI") and SCAN_MASTER.match(eco["inst"][instance_of(pin)]["master"])
              and pin in after and scan_source(eco, after, after[pin]) in used):
            scan_inputs.add(pin)
        else:
            strays.add(pin)
    kept = len(reconnected) + len(read) + len(scan_inputs) + len(strays)
    print(f"eco_check: kept cell pins with changed nets {kept}: "
          f"{len(reconnected)} reconnected by the patch, {len(read)} opened to new logic, "
          f"{len(scan_inputs)} scan inputs after used spare flops, {len(strays)} others")
    missing = {pin for pin in patch["reconnect"] if pin not in {plain_name(name) for name in reconnected}}
    verdict.check(not missing, f"reconnections of the patch made {len(patch['reconnect']) - len(missing)} of "
                  f"{len(patch['reconnect'])}" + (f" ({examples(missing)} not made)" if missing else ""))
    stray_cells = {instance_of(pin) for pin in strays}
    verdict.check(not strays, f"cells other than spares with changed connections {len(stray_cells)}, none allowed "
                  "but the patch's pins and the scan inputs after used spare flops"
                  + (f" ({examples(strays)})" if strays else ""))

    # Count the spares by kind, used and free
    kinds = {name: (SPARE_NAME.match(name).group(2) if SPARE_NAME.match(name) else "unnamed") for name in spares}
    used_kinds = Counter(kinds[name] for name in used)
    free_kinds = Counter(kinds[name] for name in spares - used)
    print(f"eco_check: spare cells {len(spares)}, used {len(used)}: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(used_kinds.items())))
    print(f"eco_check: spare cells free {len(spares) - len(used)}: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(free_kinds.items())))
    flops = {name for name in used if kinds[name] == "flop"}
    verdict.check(len(flops) == len(patch["registers"]),
                  f"used spare flops {len(flops)}, registers in the patch {len(patch['registers'])}")
    return used


def clock_source(layout, nets, net):
    """The clock port that a clock net comes from through the tree's cells, and the clock gates on the way."""
    drivers = {output: name for name, output in layout["clock_output"].items()}
    gates = []
    for _ in range(64):
        ports = [pin for pin in layout["net"][net]["pins"].split() if "/" not in pin]
        if ports:
            return ports[0], gates
        driver = drivers.get(net)
        if driver is None:
            return None, gates
        if CLOCK_GATE_MASTER.match(layout["inst"][driver]["master"]):
            gates.append(driver)
            net = nets.get(f"{driver}/CLK")
        else:
            net = nets.get(f"{driver}/A")
        if net is None or net not in layout["net"]:
            return None, gates
    return None, gates


def check_clock_tree_metal_only(base, eco, used, patch, spare_map, verdict):
    """Metal only: the tree as before but for the clock pins of used spare flops, each on an ungated leaf net."""
    before, after = pin_nets(base), pin_nets(eco)
    flops = sorted(name for name in used if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "flop")
    clock_pins = {f"{name}/CLK" for name in flops}

    # Each used spare flop on an existing leaf net that no clock gate feeds, of its own register's clock
    faults = []
    for name in flops:
        net = after.get(f"{name}/CLK")
        if net is None or not eco["net"][net]["clock"] or not base["net"].get(net, {}).get("clock"):
            faults.append(f"{name} on {net or 'no net'}, not a kept clock net")
            continue
        port, gates = clock_source(eco, after, net)
        register = spare_map.get(name) if spare_map is not None else None
        wanted = patch["registers"].get(register) if register else None
        text = f"{name} on {net} from {port or 'no clock port'}"
        print(f"eco_check: used spare flop {text}" + (f" for {register}" if register else "")
              + (f" through clock gates {', '.join(gates)}" if gates else ", ungated"))
        if port is None or gates:
            faults.append(text + (f" through {', '.join(gates)}" if gates else ""))
        elif spare_map is not None and wanted != port:
            faults.append(f"{text}, its register {register or 'unknown'} wants {wanted or 'no known clock'}")
    verdict.check(not faults, f"used spare flops on ungated leaf nets of their clock {len(flops) - len(faults)} of "
                  f"{len(flops)}" + (f" ({'; '.join(faults[:5])})" if faults else ""))

    # Clock nets keep their driver and sinks, and gain only the clock pins of used spare flops
    drivers_before = {net: name for name, net in base["clock_output"].items()}
    drivers_after = {net: name for name, net in eco["clock_output"].items()}
    clock_nets = {name for name, net in base["net"].items() if net["clock"]}
    changed, joined = set(), set()
    for name in clock_nets:
        pins_before = set(base["net"][name]["pins"].split())
        pins_after = set(eco["net"][name]["pins"].split()) if name in eco["net"] else set()
        if drivers_before.get(name) != drivers_after.get(name) or not pins_before <= pins_after \
                or not pins_after - pins_before <= clock_pins:
            changed.add(name)
        elif pins_after != pins_before:
            joined.add(name)
    verdict.check(not changed, f"clock nets with another driver or sinks other than used spare flops "
                  f"{len(changed)} of {len(clock_nets)}" + (f" ({examples(changed)})" if changed else ""))
    print(f"eco_check: clock leaf nets that took used spare flops {len(joined)}"
          + (f" ({examples(joined, 8)})" if joined else ""))
    strays = {name for name, net in eco["net"].items() if net["clock"]} - clock_nets
    verdict.check(not strays, f"new clock nets {len(strays)}, none allowed"
                  + (f" ({examples(strays)})" if strays else ""))
    rerouted = {name for name in clock_nets - changed
                if name in eco["net"] and base["net"][name]["wire"] != eco["net"][name]["wire"]}
    print(f"eco_check: clock nets with changed wires {len(rerouted)} of {len(clock_nets)}, "
          f"{len(rerouted & joined)} of them with used spare flops")


def check_clock_figures(figures, slew_limit, lead_range, verdict):
    """Clock transition at every corner and the SRAM clock lead at SS, from the final figures."""
    print(f"eco_check: clock transition and SRAM lead of {figures['database']}")
    for corner in CORNERS:
        slew, pin, pins = figures["slew"][corner]
        verdict.check(slew <= slew_limit, f"clock transition at the {corner} corner {slew:.2f} ps at {pin} "
                      f"of {pins} pins, at most {slew_limit:g} ps")
    low, high = lead_range
    leads = sorted(figures["lead"], key=lambda entry: entry[1])
    outside = [f"{pin} {lead:.2f} ps" for pin, lead in leads if not low <= lead <= high]
    verdict.check(not outside, f"SRAM clock lead at SS {leads[0][1]:.2f} to {leads[-1][1]:.2f} ps over "
                  f"{len(leads)} pins, {low:g} to {high:g} ps" + (f" ({', '.join(outside[:5])})" if outside else ""))


if __name__ == "__main__":
    sys.exit(main())
