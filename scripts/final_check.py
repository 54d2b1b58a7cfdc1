#!/usr/bin/env python3
"""Final check of a routed database's figures"""

import argparse
import sys

# Specification and plan (Outline): 46% of the core by cells and macros, within the floorplan check's 6 points
UTILISATION_PCT = (40.0, 52.0)
# Specification (Targets): SLVT at most 25% of cells
SLVT_SHARE_PCT = 25.0
# Specification (Targets) and plan (Clock structure): 60 ps on clock nets at every corner
CLOCK_SLEW_PS = 60.0
# Specification (Verification and sign-off, skew at port registers): sign-off's 5% of the period from the mean
PORT_SKEW_SHARE = 0.05
# Specification (Targets) and plan (ECO): hold buffers at most 10% of cell area
HOLD_AREA_PCT = 10.0
# Plan (Clock structure): the SRAM branch leads the core_clk registers by 30 to 40 ps at SS
SRAM_LEAD_PS = (30.0, 40.0)
# Plan (Release 1.2, spare cells in ECO 2): at most 600 spares, every standard cell within 50 um of a spare
# buffer and 100 um of a spare flop, and the recipe's kinds on these masters
SPARE_CELLS_MAX = 600
SPARE_BUFFER_UM = 50.0
SPARE_FLOP_UM = 100.0
SPARE_MASTERS = {
    "flop": "SDFHx1_ASAP7_75t_R",
    "inv": "INVx1_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R",
    "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2": "NOR2x1_ASAP7_75t_R",
    "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R",
    "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}

CLOCKS = ("core_clk", "cfg_clk")
CORNERS = ("slow", "fast")


class CannotRun(Exception):
    pass


def read_figures(path):
    figures = {}
    complete = False
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if complete:
                raise CannotRun(f"{path} goes on after its end line")
            if fields[0] == "end":
                complete = True
                continue
            figures.setdefault(fields[0], []).append(fields[1:])
    if not complete:
        raise CannotRun(f"{path} ends before its end line")
    return figures


class Check:
    def __init__(self, figures):
        self.figures = figures
        self.failed = []

    def report(self, passed, name, text):
        print(f"final_check: {'PASS' if passed else 'FAIL'} {name} {text}", flush=True)
        if not passed:
            self.failed.append(name)

    def values(self, name, count, check_name):
        """The first count numbers of figure name, or None after a FAIL line when it is missing or unreadable."""
        rows = self.figures.get(name)
        if not rows:
            self.report(False, check_name, f"figure {name} missing")
            return None
        if len(rows) > 1:
            self.report(False, check_name, f"figure {name} given {len(rows)} times")
            return None
        try:
            numbers = [float(field) for field in rows[0][:count]]
        except ValueError:
            numbers = []
        if len(numbers) < count or any(number != number for number in numbers):
            self.report(False, check_name, f"figure {name} unreadable: {' '.join(rows[0]) or 'no value'}")
            return None
        return numbers + rows[0][count:]

    def at_most(self, check_name, value, limit, unit, detail=""):
        self.report(value <= limit, check_name, f"{value:.2f}{unit}{detail}, at most {limit:g}{unit}")

    def within(self, check_name, value, low, high, unit, detail=""):
        self.report(low <= value <= high, check_name, f"{value:.2f}{unit}{detail}, {low:g} to {high:g}{unit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="figures of scripts/final_figures.tcl")
    parser.add_argument("--spares", action="store_true", help="the database must hold spare cells")
    arguments = parser.parse_args()

    print(f"final_check: reading {arguments.figures}", flush=True)
    try:
        figures = read_figures(arguments.figures)
    except (OSError, UnicodeDecodeError, CannotRun) as error:
        print(f"final_check: FAIL cannot run: {error}")
        print("final_check: FAIL")
        return 1
    check = Check(figures)
    database = figures.get("database", [["unknown"]])[0]
    print(f"final_check: database {' '.join(database)}", flush=True)

    # Utilisation
    utilisation = check.values("utilisation_pct", 1, "utilisation")
    if utilisation:
        check.within("utilisation", utilisation[0], *UTILISATION_PCT, "%")

    # SLVT share
    cells = check.values("standard_cells", 1, "slvt_share")
    slvt = check.values("slvt_cells", 1, "slvt_share")
    if cells and slvt:
        if cells[0] > 0:
            check.at_most("slvt_share", 100.0 * slvt[0] / cells[0], SLVT_SHARE_PCT, "%",
                          f" ({slvt[0]:.0f} of {cells[0]:.0f} cells)")
        else:
            check.report(False, "slvt_share", "no standard cell counted")

    # Clock transition at every register and SRAM clock pin
    for corner in CORNERS:
        name = f"clock_slew_{corner}"
        pins = check.values(f"clock_pins_{corner}", 1, name)
        slew = check.values(f"clock_slew_{corner}_ps", 1, name)
        if pins and slew:
            if pins[0] > 0:
                check.at_most(name, slew[0], CLOCK_SLEW_PS, " ps", f" at {' '.join(slew[1:])} of {pins[0]:.0f} pins")
            else:
                check.report(False, name, "no clock pin measured")

    # Skew and insertion delay at the port registers
    paths = check.values("port_paths_without_register", 1, "port_registers")
    if paths:
        # Plan (Pipeline and timing budget): every port has its own register next to its pin
        check.report(paths[0] == 0, "port_registers",
                     f"{paths[0]:.0f} port paths start or end at no register {' '.join(paths[1:])}".rstrip())
    for clock in CLOCKS:
        period = check.values(f"period_{clock}_ps", 1, f"port_skew_{clock}")
        registers = check.values(f"port_registers_{clock}", 1, f"port_skew_{clock}")
        if not period or not registers:
            continue
        if registers[0] == 0:
            check.report(False, f"port_skew_{clock}", "no port register found")
            continue
        limit = PORT_SKEW_SHARE * period[0]
        for corner in CORNERS:
            name = f"port_skew_{clock}_{corner}"
            mean = check.values(f"register_arrival_{clock}_{corner}_ps", 4, name)
            ends = check.values(f"port_arrival_{clock}_{corner}_ps", 2, name)
            if not mean or not ends:
                continue
            earliest, latest = ends[0], ends[1]
            earliest_pin, latest_pin = (ends[2:] + ["unnamed", "unnamed"])[:2]
            skew = max(mean[2] - earliest, latest - mean[2])
            pin = earliest_pin if mean[2] - earliest >= latest - mean[2] else latest_pin
            check.at_most(name, skew, round(limit, 2), " ps",
                          f" at {pin}, insertion {earliest:.2f} to {latest:.2f} ps about a mean of {mean[2]:.2f} ps"
                          f" over {registers[0]:.0f} port registers")

    # Hold buffer area
    cell_area = check.values("cell_area_um2", 1, "hold_buffer_area")
    hold_area = check.values("hold_buffer_area_um2", 1, "hold_buffer_area")
    if cell_area and hold_area:
        if cell_area[0] > 0:
            check.at_most("hold_buffer_area", 100.0 * hold_area[0] / cell_area[0], HOLD_AREA_PCT, "%",
                          f" ({hold_area[0]:.1f} of {cell_area[0]:.1f} um2)")
        else:
            check.report(False, "hold_buffer_area", "no cell area")

    # SRAM clock lead at SS, pin by pin
    count = check.values("sram_clock_pins", 1, "sram_clock_lead")
    leads = figures.get("sram_clock_lead_slow_ps", [])
    if count:
        check.report(count[0] > 0 and len(leads) == count[0], "sram_clock_pins",
                     f"{len(leads)} leads for {count[0]:.0f} SRAM clock pins")
    for row in leads:
        try:
            pin, lead = row[0], float(row[1])
        except (IndexError, ValueError):
            check.report(False, "sram_clock_lead", f"unreadable: {' '.join(row) or 'no value'}")
            continue
        check.within("sram_clock_lead", lead, *SRAM_LEAD_PS, " ps", f" at {pin}")

    if arguments.spares:
        check_spares(check)

    if check.failed:
        print(f"final_check: FAIL ({len(check.failed)} failed: {', '.join(sorted(set(check.failed)))})")
        return 1
    print("final_check: PASS")
    return 0


def check_spares(check):
    """Spare count, kinds and clusters, and the distance from every logic cell to a spare buffer and flop."""
    figures = check.figures
    count = check.values("spare_cells", 1, "spare_cells")
    used = None
    if count:
        check.report(0 < count[0] <= SPARE_CELLS_MAX, "spare_cells",
                     f"{count[0]:.0f} spare cells, 1 to {SPARE_CELLS_MAX}")
        used = check.values("spare_cells_used", 1, "spare_cells")
        if used:
            print(f"final_check: spare cells in use {used[0]:.0f}, free {count[0] - used[0]:.0f}", flush=True)

    # Kinds, each on its recipe's master
    kinds = figures.get("spare_kind", [])
    total = 0
    sizes = {}
    for row in kinds:
        try:
            kind, number, masters = row[0], int(row[1]), row[2].split(",")
        except (IndexError, ValueError):
            check.report(False, "spare_kinds", f"unreadable: {' '.join(row) or 'no value'}")
            continue
        total += number
        sizes[kind] = number
        expected = SPARE_MASTERS.get(kind)
        text = f"{kind} {number} on {', '.join(masters)}"
        if masters != [expected]:
            text += f", {expected} expected" if expected else ", a kind that the recipe lacks"
        check.report(masters == [expected], "spare_kinds", text)
    if count:
        check.report(bool(kinds) and total == count[0], "spare_kinds",
                     f"{total} spare cells in {len(kinds)} kinds, {count[0]:.0f} counted")

    # Spares in use and free by kind, once a change has used some
    if used and used[0] > 0:
        taken = {}
        for row in figures.get("spare_kind_used", []):
            try:
                taken[row[0]] = int(row[1])
            except (IndexError, ValueError):
                check.report(False, "spare_kinds", f"used spares unreadable: {' '.join(row) or 'no value'}")
        for kind in sorted(sizes):
            if kind in taken:
                print(f"final_check: spare {kind} {taken[kind]} in use, {sizes[kind] - taken[kind]} free", flush=True)
        strays = sorted(kind for kind in taken if kind not in sizes or not 0 <= taken[kind] <= sizes[kind])
        check.report(sum(taken.values()) == used[0] and set(taken) == set(sizes) and not strays, "spare_kinds",
                     f"{sum(taken.values())} spare cells in use over {len(taken)} kinds, {used[0]:.0f} counted"
                     + (f", counts beyond their kinds for {', '.join(strays)}" if strays else ""))

    # Cluster positions, at the centroid of their cells
    clusters = figures.get("spare_cluster", [])
    total = 0
    for row in clusters:
        try:
            name, number, x, y = row[0], int(row[1]), float(row[2]), float(row[3])
        except (IndexError, ValueError):
            check.report(False, "spare_clusters", f"unreadable: {' '.join(row) or 'no value'}")
            continue
        total += number
        print(f"final_check: spare cluster {name}, {number} cells at ({x:.1f}, {y:.1f}) um", flush=True)
    if count:
        check.report(bool(clusters) and total == count[0], "spare_clusters",
                     f"{total} spare cells in {len(clusters)} clusters, {count[0]:.0f} counted")

    # Reach of the spare buffers and flops, Manhattan between cell centres
    for role, limit in (("buffer", SPARE_BUFFER_UM), ("flop", SPARE_FLOP_UM)):
        name = f"spare_{role}_distance"
        distance = check.values(f"{name}_um", 1, name)
        if distance:
            cell = distance[1] if len(distance) > 1 else "an unnamed cell"
            if len(distance) > 3:
                cell += f" at ({distance[2]}, {distance[3]}) um"
            check.at_most(name, distance[0], limit, " um", f" from {cell}")

    # Reach of the spares left free, for a later change
    if used and used[0] > 0:
        for role in ("buffer", "flop"):
            row = (figures.get(f"spare_free_{role}_distance_um") or [["none"]])[0]
            if row[0] == "none":
                print(f"final_check: no free spare {role} is left", flush=True)
                continue
            place = f" at ({row[2]}, {row[3]}) um" if len(row) > 3 else ""
            print(f"final_check: free spare {role}s reach every logic cell within {row[0]} um, the farthest "
                  f"{row[1] if len(row) > 1 else 'unnamed'}{place}", flush=True)


if __name__ == "__main__":
    sys.exit(main())
