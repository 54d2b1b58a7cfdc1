#!/usr/bin/env python3
"""Compare a layout netlist with a synthesized netlist at their registers, by random simulation.

Usage: cut_compare.py --reference SYNTH.v --netlist LAYOUT.v --kit LIBERTY_FOLDER [--renames MAP]

Both netlists are cut at their registers, clock gates, macros and ports, which are matched by name (the
layout netlist's spare flops take their registers' names from MAP, a spare and its register on each line).
Every compare point of the reference (the data and enable inputs of each register, clock gate and macro,
and each output port but the scan outputs) is simulated in both netlists from the same 1,024 random
patterns on the matched cut points, with the cells' functions read from the kit's Liberty files. A point
differs where its values differ, or where its cone reads a cut point that the other netlist lacks. The
point matching and the simulation are those of the ECO 2 patch (scripts/eco2_patch.py).

This is a search for differences, not a proof: equal values on 1,024 patterns do not make two cones
equal, and the equivalence proof settles that. It finds a difference that needs a long sequence to reach
an output, since each register's next state is compared on its own: the ECO 3 netlist with the clip
registers' data inputs swapped, which the equivalence checker leaves without an answer, is such a case.

Exit 0 when every compare point of the reference has equal values in the netlist; 1 when a point differs
or is missing from the netlist, each listed; 2 when a file could not be read or a net had no driver.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_patch  # noqa: E402


def say(text):
    print(f"cut_compare: {text}", flush=True)


def renamed_copy(path, renames, out):
    """Write a copy of the netlist in which each spare flop of the map takes its register's name."""
    text = open(path).read()
    for line in open(renames):
        words = line.split()
        if len(words) != 2:
            continue
        old, new = words
        if not old.startswith("spare_") or not re.search(r"(FF|DFF)", new):
            continue
        text, count = re.subn(r"(\s)" + re.escape(old) + r"(\s*\()",
                              lambda match: match.group(1) + "\\" + new + " " + match.group(2), text)
        if count != 1:
            raise eco2_patch.PatchError(f"{old} found {count} times in {path}")
    with open(out, "w") as stream:
        stream.write(text)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="synthesized netlist of the RTL")
    parser.add_argument("--netlist", required=True, help="layout netlist to compare with it")
    parser.add_argument("--kit", required=True, help="the kit's Liberty folder")
    parser.add_argument("--renames", help="map of spare flops to the registers that they hold")
    parser.add_argument("--work", default=None, help="folder for the renamed copy")
    args = parser.parse_args()

    try:
        srams = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]
        directions, functions = eco2_patch.read_cells(args.kit, srams)
        netlist_path = args.netlist
        if args.renames:
            work = args.work or os.path.dirname(os.path.abspath(args.netlist))
            os.makedirs(work, exist_ok=True)
            netlist_path = renamed_copy(args.netlist, args.renames, os.path.join(work, "renamed.v"))
        say(f"reading {args.reference} and {args.netlist}")
        reference = eco2_patch.Netlist(args.reference, directions)
        netlist = eco2_patch.Netlist(netlist_path, directions, allow_unknown=True)

        boundaries = {}
        reference_values = eco2_patch.Simulation(reference, functions, boundaries)
        netlist_values = eco2_patch.Simulation(netlist, functions, boundaries)
        reference_points = eco2_patch.compare_points(reference)
        netlist_points = eco2_patch.compare_points(netlist)
        say(f"{len(reference_points)} compare points in the reference, {len(netlist_points)} in the netlist; "
            f"{eco2_patch.Simulation.WIDTH} random patterns")

        for point, net in reference_points.items():
            reference_values.support(net)
            if point in netlist_points:
                netlist_values.support(netlist_points[point])
        reference_keys = {reference_values.is_boundary(net) for net in reference_values.supports} - {None}
        netlist_keys = {netlist_values.is_boundary(net) for net in netlist_values.supports} - {None}
        common = 0
        for key in reference_keys & netlist_keys:
            common |= 1 << boundaries[key]

        missing = []
        differing = []
        for point, net in sorted(reference_points.items()):
            if point not in netlist_points:
                missing.append(point)
                continue
            reference_value, reference_support = reference_values.signature(net)
            netlist_value, netlist_support = netlist_values.signature(netlist_points[point])
            if reference_value != netlist_value:
                patterns = bin(reference_value ^ netlist_value).count("1")
                differing.append((point, f"values differ on {patterns} of {eco2_patch.Simulation.WIDTH} patterns"))
            elif (reference_support ^ netlist_support) & ~common:
                differing.append((point, "reads a cut point that the other netlist lacks"))
    except (OSError, ValueError, KeyError, eco2_patch.PatchError) as error:
        say(f"cannot compare: {error}")
        return 2

    for name, pin in missing:
        say(f"missing from the netlist: {name}/{pin}")
    for (name, pin), why in differing:
        say(f"differs: {name}/{pin}: {why}")
    say(f"{len(reference_points)} compare points: {len(differing)} differ, {len(missing)} missing")
    if differing or missing:
        say("FAIL")
        return 1
    say("PASS: every compare point has equal values on every pattern")
    return 0


if __name__ == "__main__":
    sys.exit(main())
