#!/usr/bin/env python3
# Two connections swapped in a netlist

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: scripts/swap_pins.py NETLIST CELL PIN CELL PIN")
    path, first, first_pin, second, second_pin = sys.argv[1:]
    text = open(path).read()

    # Find the net on each pin
    found = []
    for cell, pin in ((first, first_pin), (second, second_pin)):
        pattern = re.compile(r"(\s)(" + re.escape("\\" + cell) + r"|" + re.escape(cell) + r")(\s*\()(.*?)\);", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"swap_pins: {cell} found {len(matches)} times in {path}")
        pin_match = re.search(r"\." + pin + r"\(([^()]*)\)", matches[0].group(4))
        if not pin_match:
            sys.exit(f"swap_pins: {cell} has no pin {pin}")
        found.append((matches[0], pin_match))

    # Swap them, the later one first so that the earlier offsets hold
    (first_match, first_pin_match), (second_match, second_pin_match) = found
    edits = [(first_match.start(4) + first_pin_match.start(1), first_match.start(4) + first_pin_match.end(1),
              second_pin_match.group(1)),
             (second_match.start(4) + second_pin_match.start(1), second_match.start(4) + second_pin_match.end(1),
              first_pin_match.group(1))]
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(path, "w").write(text)
    print(f"swap_pins: {first}/{first_pin} now on {second_pin_match.group(1).strip()}, "
          f"{second}/{second_pin} on {first_pin_match.group(1).strip()}")


if __name__ == "__main__":
    main()
