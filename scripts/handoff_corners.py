#!/usr/bin/env python3
# Corner check of a database's hand-off timing models
#
# Each model is written in a session with one corner loaded (flow/handoff.tcl), because with several corners
# loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the top. This check reads
# the slow and the fast model of one database and requires the same delay arcs in both, each fast table below its
# slow table at both ends (its smallest and its largest entry). Exit 0 passes, 1 fails, 2 cannot judge.

import argparse
import re
import sys

DELAYS = ("cell_rise", "cell_fall")


def say(text):
    print(f"handoff_corners: {text}", flush=True)


def arcs(path):
    # Delay tables of every output pin's timing arcs, keyed by pin, related pin, timing type, the arc's number
    # among those alike, and the table's kind
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ValueError(f"{path} cannot be read ({error})")
    found = {}
    pin = direction = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    seen = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        opened = text.count("{")
        closed = text.count("}")
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and table is None:
            pin, direction, pin_depth = match.group(1), None, depth
        elif pin is not None and text.startswith("direction"):
            direction = text.split(":", 1)[1].strip(" ;")
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            timing, timing_depth = {"related_pin": None, "timing_type": "combinational"}, depth
        elif timing is not None and table is None and re.match(r"(related_pin|timing_type)\s*:", text):
            key, value = text.split(":", 1)
            timing[key.strip()] = value.strip(' ;"')
        elif timing is not None and re.match(r"(cell_rise|cell_fall)\s*\(", text) and opened:
            table, table_depth = {"kind": text.split("(")[0].strip(), "values": [], "line": number}, depth
        elif table is not None:
            # The entries stand in quoted lists, the first behind values(
            for quoted in re.findall(r'"([^"]*)"', text):
                for value in quoted.split(","):
                    try:
                        table["values"].append(float(value))
                    except ValueError:
                        raise ValueError(f"{path}:{number}: unread entry '{value}' in a {table['kind']} table")
        depth += opened - closed
        if table is not None and depth <= table_depth:
            if direction == "output":
                base = (pin, timing["related_pin"], timing["timing_type"], table["kind"])
                seen[base] = seen.get(base, 0) + 1
                if not table["values"]:
                    raise ValueError(f"{path}:{table['line']}: a {table['kind']} table of {pin} holds no values")
                found[base + (seen[base],)] = table["values"]
            table = None
        if timing is not None and table is None and depth <= timing_depth:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise ValueError(f"{path}: the braces do not balance (the file is cut short?)")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()
    try:
        slow = arcs(args.slow)
        fast = arcs(args.fast)
    except ValueError as error:
        say(f"cannot judge: {error}")
        return 2
    if not slow:
        say(f"cannot judge: {args.slow} holds no delay arc of an output pin")
        return 2
    faults = []
    for key in sorted(set(slow) | set(fast), key=str):
        if key not in fast or key not in slow:
            faults.append(f"arc {key} is only in the {'slow' if key in slow else 'fast'} model")
    ratios = []
    for key in sorted(set(slow) & set(fast), key=str):
        low = min(fast[key]) / min(slow[key]) if min(slow[key]) > 0 else float("inf")
        high = max(fast[key]) / max(slow[key]) if max(slow[key]) > 0 else float("inf")
        ratios.append((max(low, high), key))
        if min(fast[key]) >= min(slow[key]) or max(fast[key]) >= max(slow[key]):
            faults.append(f"{key[0]} from {key[1]} ({key[2]}, {key[3]} {key[4]}): fast {min(fast[key])} to "
                          f"{max(fast[key])} ps is not below slow {min(slow[key])} to {max(slow[key])} ps")
    compared = len(set(slow) & set(fast))
    pins = len({key[0] for key in slow})
    say(f"{compared} delay tables of {pins} output pins compared")
    if ratios:
        worst, key = max(ratios)
        say(f"largest fast to slow ratio {worst:.3f} at {key[0]} from {key[1]} ({key[3]})")
    for fault in faults[:10]:
        say(f"FAIL {fault}")
    if faults:
        say(f"FAIL: {len(faults)} faults")
        return 1
    say("PASS: every fast delay table lies below its slow one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
