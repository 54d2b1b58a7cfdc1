#!/usr/bin/env python3
# One changed gate in a netlist

import re
import sys

DUALS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tools/change_gate.py NETLIST")
    path = sys.argv[1]
    text = open(path).read()

    # Map each net to the cell that drives it
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        for pin, net in PIN.findall(pins):
            if pin in ("Y", "QN", "Q", "CON", "SN", "GCLK"):
                drivers[net.strip()] = (cell, name, dict(PIN.findall(pins)), match)

    # List the output port bits in the order of the module header
    outputs = []
    for width, names in re.findall(r"^\s*output\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                outputs += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                outputs.append(name)

    # Walk back from each output through buffers to the first two-input gate that has a dual
    for port in outputs:
        net = port
        while net in drivers:
            cell, name, pins, match = drivers[net]
            kind = re.match(r"[A-Z]+\d?", cell).group(0)
            if kind == "BUF":
                net = pins["A"].strip()
                continue
            if kind in DUALS:
                changed = DUALS[kind] + cell[len(kind):]
                start = match.start(1)
                text = text[:start] + changed + text[start + len(cell):]
                open(path, "w").write(text)
                print(f"change_gate: {name} {cell} -> {changed}, behind output {port}")
                return
            break

    sys.exit("change_gate: no output is driven through buffers by a two-input AND, OR, NAND or NOR")


if __name__ == "__main__":
    main()
