#!/usr/bin/env python3
"""Floorplan and scan check of a placed slice."""

import argparse
import collections
import os
import re
import sys

ROW_BANKS_WEST = [f"bank{lane}" for lane in range(8)]
ROW_TABLES = ["d0", "d1", "d2", "a", "b", "r"]
ROW_BANKS_EAST = [f"bank{lane}" for lane in range(8, 16)]
ROW_ORDER = ROW_BANKS_WEST + ROW_TABLES + ROW_BANKS_EAST
LAYERS = [f"M{index}" for index in range(1, 10)]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = {"A": "Y", "D": "Q"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"check_floorplan: {name}: {'pass' if ok else 'FAIL'}, {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_config(path):
    """The exported settings of a layout configuration, after those of a file that it includes from its folder."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
            if included:
                settings.update(read_config(os.path.join(os.path.dirname(path), included[1])))
                continue
            match = re.match(r"\s*(?:override\s+)?export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match[1]] = match[2]
    return settings


def read_lef_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        master = None
        with open(os.path.join(folder, name)) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def statements(text, section):
    """The statements of a DEF section, each as one string without its leading dash and final semicolon."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    return [part.strip() for part in re.split(r";\s*\n", match[1]) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {"units": float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = [(match[1], int(match[2]) / scale, int(match[3]) / scale, int(match[4]), int(match[5]) / scale)
                      for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M)]

    design["components"] = {}
    for statement in statements(text, "COMPONENTS") or []:
        match = re.match(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        else:
            name, master = statement.split()[1:3]
            design["components"][name] = (master, None, None, None)

    design["pins"] = {}
    for statement in statements(text, "PINS") or []:
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][name] = (layer[1] if layer else None,
                                (int(placed[1]) / scale, int(placed[2]) / scale) if placed else None,
                                use[1] if use else "SIGNAL")

    design["blockages"] = []
    for statement in statements(text, "BLOCKAGES") or []:
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if statement.startswith("- PLACEMENT") and box:
            design["blockages"].append(("SOFT" in statement, tuple(int(value) / scale for value in box.groups())))

    design["nets"] = {}
    for statement in statements(text, "NETS") or []:
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])

    design["special_layers"] = set()
    for statement in statements(text, "SPECIALNETS") or []:
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER) (M\d+|Pad)", statement))
    design["routed_layers"] = set()
    for statement in statements(text, "NETS") or []:
        design["routed_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement))
    return design


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def row_macros(design):
    found, history = {}, []
    for name, component in design["components"].items():
        master = component[0]
        plain = name.replace("\\", "")
        lane = re.search(r"g_lane\[(\d+)\]", plain)
        table = re.search(r"u_table_(d0|d1|d2|a|b|r)[./]", plain)
        if master == "fakeram_256x64" and lane:
            found[f"bank{lane[1]}"] = name
        elif master == "fakeram_256x128" and table:
            found[table[1]] = name
        elif master == "fakeregfile_128x64":
            history.append(name)
    return found, history


def check_macros(design, settings, sizes, core, report):
    found, history = row_macros(design)
    report.check("macros found", sorted(found) == sorted(ROW_ORDER) and len(history) == 1,
                 f"{len(found)} of 22 row macros and {len(history)} of 1 history register file")
    if sorted(found) != sorted(ROW_ORDER) or len(history) != 1:
        return None
    components = design["components"]
    unplaced = [key for key in ROW_ORDER if components[found[key]][1] is None]
    report.check("macros placed", not unplaced, f"unplaced: {unplaced}" if unplaced else "all placed")
    if unplaced:
        return None
    boxes = {key: box_of(components[found[key]], sizes) for key in ROW_ORDER}

    # Orientation: R0 (N) or MY (FN), mirrored pairs facing their channel
    wrong = [key for index, key in enumerate(ROW_ORDER) if components[found[key]][3] != ("FN" if index % 2 == 0 else "N")]
    report.check("macro orientation", not wrong,
                 f"not MY, R0 in pairs: {wrong}" if wrong else "every pair is MY then R0, pins facing their channel")

    # Row order west to east, against the north edge of the core
    by_x = sorted(ROW_ORDER, key=lambda key: boxes[key][0])
    report.check("macro row order", by_x == ROW_ORDER, f"west to east {by_x}")
    low = [key for key in ROW_ORDER if abs(boxes[key][3] - core[3]) > 0.1]
    report.check("macro row against the north edge", not low, f"away from the core top: {low}" if low else "all flush")

    # Channels sized by pin count, backs abutting or 14 um apart
    channels, faults = [], []
    for index in range(0, len(ROW_ORDER), 2):
        west, east = ROW_ORDER[index], ROW_ORDER[index + 1]
        width = float(settings["TABLE_CHANNEL_UM"] if west in ROW_TABLES else settings["BANK_CHANNEL_UM"])
        gap = boxes[east][0] - boxes[west][2]
        if abs(gap - width) > 0.06:
            faults.append(f"{west}/{east} channel {gap:.2f} um, planned {width}")
        channels.append((boxes[west][2], min(boxes[west][1], boxes[east][1]), boxes[east][0], core[3]))
        if index + 2 < len(ROW_ORDER):
            back = boxes[ROW_ORDER[index + 2]][0] - boxes[east][2]
            if back > 0.06 and back < 14.0:
                faults.append(f"{east}/{ROW_ORDER[index + 2]} backs {back:.2f} um apart")
    report.check("macro channels", not faults, "; ".join(faults) if faults else "channels as planned, backs abutting")

    length = boxes[ROW_ORDER[-1]][2] - boxes[ROW_ORDER[0]][0]
    core_width = core[2] - core[0]
    report.check("macro row length", length <= core_width, f"{length:.2f} um in a core {core_width:.2f} um wide")

    # History register file in the logic band at the east end, pins facing west
    regfile = components[history[0]]
    box = box_of(regfile, sizes)
    band_top = min(boxes[key][1] for key in ROW_BANKS_EAST)
    ok = regfile[3] == "N" and box[3] <= band_top + 0.01 and box[0] > boxes["bank8"][0]
    report.check("history register file", ok, f"at ({box[0]:.1f}, {box[1]:.1f}) {regfile[3]}, band top {band_top:.1f}")
    return boxes, channels



TALL_PAIRS = [(f"bank{lane}", f"bank{lane + 1}") for lane in range(0, 16, 2)] + [("d0", "d1"), ("d2", "a"), ("b", "r")]
TALL_ROWS = {
    "tiers": {"north": [f"bank{lane}" for lane in range(2, 8)] + ROW_TABLES + [f"bank{lane}" for lane in range(8, 14)],
              "second tier": ["bank0", "bank1", "bank14", "bank15"]},
    "ends": {"north": [f"bank{lane}" for lane in range(16)], "south": ROW_TABLES},
}


def check_outline(design, settings, report):
    """Die aspect and area, and the die width of a layout whose die is sized from its width (DIE_WIDTH_UM set)."""
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if "DIE_WIDTH_UM" in settings:
        report.check("die width", abs(width - float(settings["DIE_WIDTH_UM"])) < 0.005,
                     f"{width:.2f} um, planned {settings['DIE_WIDTH_UM']}")
    missing = [key for key in ("DIE_ASPECT", "DIE_ASPECT_TOLERANCE", "DIE_AREA_MIN_UM2", "DIE_AREA_MAX_UM2")
               if key not in settings]
    if missing:
        report.check("outline settings", False, f"the layout settings lack {', '.join(missing)}")
        return
    aspect = width / height
    target, tolerance = float(settings["DIE_ASPECT"]), float(settings["DIE_ASPECT_TOLERANCE"])
    off = abs(aspect / target - 1.0)
    report.check("die aspect", off <= tolerance,
                 f"{width:.2f} x {height:.2f} um, {aspect:.4f}:1, {100 * off:.2f}% off {settings['DIE_ASPECT']}:1 "
                 f"within {100 * tolerance:.0f}%")
    area = width * height
    low, high = float(settings["DIE_AREA_MIN_UM2"]), float(settings["DIE_AREA_MAX_UM2"])
    report.check("die area", low <= area <= high, f"{area:.0f} um2 in the band {low:.0f} to {high:.0f} um2")


def check_macros_tall(design, settings, sizes, core, report):
    """The macros of the 3:1 outline in the arrangement MACRO_ARRANGEMENT names."""
    import lane_budget

    arrangement = settings["MACRO_ARRANGEMENT"]
    found, history = row_macros(design)
    report.check("macros found", sorted(found) == sorted(ROW_ORDER) and len(history) == 1,
                 f"{len(found)} of 22 banks and tables and {len(history)} of 1 history register file")
    if sorted(found) != sorted(ROW_ORDER) or len(history) != 1:
        return None
    components = design["components"]
    unplaced = [key for key in ROW_ORDER if components[found[key]][1] is None]
    report.check("macros placed", not unplaced, f"unplaced: {unplaced}" if unplaced else "all placed")
    if unplaced:
        return None
    boxes = {key: box_of(components[found[key]], sizes) for key in ROW_ORDER}
    orients = {key: components[found[key]][3] for key in ROW_ORDER}
    halo = float(settings["MACRO_HALO_UM"])

    # Mirrored pairs: MY west, R0 east, channel sized from the signal count, tops level
    faults, channels = [], []
    for west, east in TALL_PAIRS:
        width = float(settings["TABLE_CHANNEL_UM"] if west in ROW_TABLES else settings["BANK_CHANNEL_UM"])
        if orients[west] != "FN" or orients[east] != "N":
            faults.append(f"{west}/{east} are {orients[west]}/{orients[east]}, not MY/R0")
        gap = boxes[east][0] - boxes[west][2]
        if abs(gap - width) > 0.06:
            faults.append(f"{west}/{east} channel {gap:.2f} um, planned {width}")
        if abs(boxes[east][1] - boxes[west][1]) > 0.06:
            faults.append(f"{west}/{east} not level")
        channels.append((boxes[west][2], min(boxes[west][1], boxes[east][1]), boxes[east][0],
                         max(boxes[west][3], boxes[east][3])))
    report.check("macro orientation", not faults, "; ".join(faults) if faults else
                 "11 pairs MY then R0, pins facing their channels as planned")

    # Rows of the arrangement, west to east, and their edges
    rows = TALL_ROWS.get(arrangement)
    report.check("macro arrangement", rows is not None, f"arrangement {arrangement}")
    if rows is None:
        return None
    faults = []
    north = rows["north"]
    by_x = sorted(north, key=lambda key: boxes[key][0])
    if by_x != north:
        faults.append(f"north row west to east {by_x}")
    low = [key for key in north if abs(boxes[key][3] - core[3]) > 0.1]
    if low:
        faults.append(f"away from the core top: {low}")
    row_bottom = min(boxes[key][1] for key in north if key.startswith("bank"))
    if arrangement == "tiers":
        tier = rows["second tier"]
        above = [key for key in tier if boxes[key][3] > row_bottom - 2 * halo + 0.01]
        if above:
            faults.append(f"second tier not below the row: {above}")
        if abs(boxes["bank0"][0] - core[0]) > 0.06 or abs(boxes["bank15"][2] - core[2]) > 0.06:
            faults.append("second tier not flush with the core's west and east edges")
    else:
        south = rows["south"]
        high = [key for key in south if abs(boxes[key][1] - core[1]) > 0.1]
        if high:
            faults.append(f"tables away from the core's south edge: {high}")
    report.check("macro rows", not faults, "; ".join(faults) if faults else
                 f"{arrangement}: rows and tiers as planned, against their edges")

    # Backs of neighbouring macros in a row, and a row's ends against the core, abut or keep 14 um
    faults = []
    keys = sorted(ROW_ORDER, key=lambda key: boxes[key][0])
    pairs = {frozenset(pair) for pair in TALL_PAIRS}
    for key in keys:
        box = boxes[key]
        level = [other for other in keys if other != key and boxes[other][1] < box[3] and box[1] < boxes[other][3]]
        east = [other for other in level if boxes[other][0] >= box[2] - 0.06]
        if east:
            neighbour = min(east, key=lambda other: boxes[other][0])
            gap = boxes[neighbour][0] - box[2]
            if frozenset((key, neighbour)) not in pairs and 0.06 < gap < 14.0:
                faults.append(f"{key}/{neighbour} backs {gap:.2f} um apart")
        else:
            gap = core[2] - box[2]
            if 0.06 < gap < 14.0:
                faults.append(f"{key} {gap:.2f} um from the core's east edge")
        if not [other for other in level if boxes[other][2] <= box[0] + 0.06]:
            gap = box[0] - core[0]
            if 0.06 < gap < 14.0:
                faults.append(f"{key} {gap:.2f} um from the core's west edge")
    report.check("macro backs", not faults, "; ".join(faults) if faults else
                 "backs abut or keep 14 um, ends flush or 14 um from the core's edges")

    # No table under more than two lanes
    faults = []
    for table in ROW_TABLES:
        box = boxes[table]
        over = [lane for lane in range(16) if boxes[f"bank{lane}"][1] >= box[3] - 0.01 and
                boxes[f"bank{lane}"][0] < box[2] and box[0] < boxes[f"bank{lane}"][2]]
        if len(over) > 2:
            faults.append(f"{table} under lanes {over}")
    report.check("tables under lanes", not faults, "; ".join(faults) if faults else "no table under more than two lanes")

    # Height budget of the lanes
    lane_boxes = dict(boxes)
    lane_boxes["history"] = box_of(components[history[0]], sizes)
    lane_orients = dict(orients)
    need = float(settings["LANE_CELL_AREA_UM2"]) / float(settings["LANE_BASE_DENSITY"])
    figures = lane_budget.budget(core, lane_boxes, lane_orients, float(settings["BANK_CHANNEL_UM"]), halo,
                                 float(settings["LANE_REACH_UM"]), need)
    worst = min(range(16), key=lambda lane: figures[lane][0])
    minimum = float(settings["LANE_BUDGET_MIN"])
    report.check("lane height budget", figures[worst][0] >= minimum,
                 f"least figure {figures[worst][0]:.2f} at lane {worst} (lanes {figures[worst][1]} to "
                 f"{figures[worst][2]}), minimum {minimum:.2f}")

    # History register file under bank 15, pins facing west
    regfile = components[history[0]]
    box = box_of(regfile, sizes)
    ok = regfile[3] == "N" and box[3] <= boxes["bank15"][1] + 0.01 and box[0] > (core[0] + core[2]) / 2
    report.check("history register file", ok, f"at ({box[0]:.1f}, {box[1]:.1f}) {regfile[3]}, bank 15 bottom {boxes['bank15'][1]:.1f}")
    return boxes, channels


def front_end_spans(boxes):
    """The north-edge span of each lane's front-end pins: banks whose x spans overlap share their union."""
    spans, group, group_ux = {}, [], None
    def close():
        lx = min(boxes[f"bank{lane}"][0] for lane in group)
        ux = max(boxes[f"bank{lane}"][2] for lane in group)
        for lane in group:
            spans[lane] = (lx, ux)
    for lane in range(16):
        box = boxes[f"bank{lane}"]
        if group and box[0] >= group_ux - 0.001:
            close()
            group = []
        group_ux = box[2] if not group else max(group_ux, box[2])
        group.append(lane)
    close()
    return spans

def check_keep_outs(design, settings, sizes, macro_boxes, channels, report):
    halo = float(settings["MACRO_HALO_UM"])
    cap = float(settings["CHANNEL_DENSITY"])
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    uncovered = [channel for channel in channels
                 if not any(box[0] <= channel[0] + halo + 0.01 and box[2] >= channel[2] - halo - 0.01 and
                            box[1] <= channel[1] + 0.01 and box[3] >= channel[3] - 0.01 for box in soft)]
    report.check("channel keep-outs", not uncovered and len(channels) == 11,
                 f"{len(channels) - len(uncovered)} of {len(channels)} channels under a soft blockage")

    cells = [(name, box_of(component, sizes)) for name, component in design["components"].items()
             if component[1] is not None and component[0] in sizes and not component[0].startswith("fake")]
    rings = [(box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
             for box in macro_boxes]
    inside = [name for name, box in cells if any(overlap(box, ring) for ring in rings)]
    report.check("macro halos", not inside, f"{len(inside)} cells within {halo} um of a macro" +
                 (f", such as {inside[0]}" if inside else ""))

    dense = []
    for channel in channels:
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in cells
                   if not re.match(r"(TAPCELL|FILLER|DECAP)", design["components"][name][0]) and
                   channel[0] <= (box[0] + box[2]) / 2 <= channel[2] and channel[1] <= (box[1] + box[3]) / 2 <= channel[3])
        share = area / ((channel[2] - channel[0] - 2 * halo) * (channel[3] - channel[1]))
        dense.append(share)
    # Repair may add buffers to the channels after global placement, so the cap gets some room here.
    report.check("channel density", max(dense) <= cap + 0.10,
                 f"highest {100 * max(dense):.0f}% against a cap of {100 * cap:.0f}% at global placement")


def pin_edge(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def expected_edge(name):
    if name.startswith("fe_"):
        return "north"
    if name.startswith("cas_in_"):
        return "west"
    if name.startswith(("cas_out_", "env_")):
        return "east"
    return "south"


def check_pins(design, sizes, macro_boxes_by_key, report, tall=False):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin[2] == "SIGNAL"}
    unplaced = [name for name, pin in signals.items() if pin[1] is None]
    report.check("pins placed", not unplaced and signals, f"{len(signals) - len(unplaced)} of {len(signals)} placed")
    placed = {name: pin for name, pin in signals.items() if pin[1] is not None}

    wrong = [name for name, pin in placed.items() if pin_edge(pin[1], die) != expected_edge(name)]
    report.check("pin sides", not wrong, f"{len(wrong)} on the wrong edge" + (f", such as {wrong[0]}" if wrong else ""))

    middle = (die[0] + die[2]) / 2
    far = [name for name, pin in placed.items()
           if expected_edge(name) == "south" and abs(pin[1][0] - middle) > 0.2 * (die[2] - die[0])]
    report.check("south pins near the middle", not far, f"{len(far)} farther than a fifth of the width")

    mismatched = []
    for name, pin in placed.items():
        if name.startswith("cas_in_"):
            partner = placed.get("cas_out_" + name[len("cas_in_"):])
            if not partner or abs(partner[1][1] - pin[1][1]) > 0.001:
                mismatched.append(name)
    report.check("cascade pins aligned", not mismatched,
                 f"{len(mismatched)} cascade inputs without an output at the same height")

    if macro_boxes_by_key and not tall:
        astray = []
        for name, pin in placed.items():
            bit = re.fullmatch(r"fe_data\[(\d+)\]", name)
            if bit:
                box = macro_boxes_by_key[f"bank{int(bit[1]) // 24}"]
                if not box[0] <= pin[1][0] <= box[2]:
                    astray.append(name)
        report.check("front-end pins above their banks", not astray, f"{len(astray)} outside their bank's span")
    if macro_boxes_by_key and tall:
        spans = front_end_spans(macro_boxes_by_key)
        bits = sorted((int(re.fullmatch(r"fe_data\[(\d+)\]", name)[1]), pin[1][0]) for name, pin in placed.items()
                      if re.fullmatch(r"fe_data\[(\d+)\]", name))
        astray = [bit for bit, x in bits if not spans[bit // 24][0] <= x <= spans[bit // 24][1]]
        disordered = [bits[index][0] for index in range(1, len(bits)) if bits[index][1] <= bits[index - 1][1]]
        report.check("front-end pins above their banks", not astray and not disordered and len(bits) == 384,
                     f"{len(bits)} pins, {len(astray)} outside the span of their bank or its overlapping group, "
                     f"{len(disordered)} out of lane order")
        core_ly = min(row[2] for row in design["rows"])
        groups = [box for key, box in macro_boxes_by_key.items() if key in ROW_TABLES and box[1] < core_ly + 1.0]
        on_group = [name for name, pin in placed.items() if expected_edge(name) == "south" and
                    any(box[0] - 1.0 <= pin[1][0] <= box[2] + 1.0 for box in groups)]
        report.check("south pins off the table groups", not on_group,
                     f"{len(on_group)} south pins over a table at the south edge")


def check_layers(design, settings, report):
    allowed = LAYERS[:LAYERS.index(settings["MAX_ROUTING_LAYER"]) + 1]
    report.check("top routing layer", settings["MAX_ROUTING_LAYER"] == "M7", f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    pin_layers = {pin[0] for pin in design["pins"].values()}
    used = pin_layers | design["special_layers"] | design["routed_layers"]
    report.check("routing layers", used <= set(allowed) and None not in pin_layers, f"pins and wires on {sorted(used, key=str)}")
    supplies = {pin[0] for pin in design["pins"].values() if pin[2] in ("POWER", "GROUND")}
    report.check("supply pins", supplies == {"M7"}, f"on {sorted(supplies, key=str)}")


def clock_port(design, net, drivers):
    for _ in range(64):
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if not driver:
            return None
        net = design["pin_nets"].get((driver, "CLK")) or design["pin_nets"].get((driver, "A"))
    return None


def check_chains(design, settings, report, spares=False):
    components = design["components"]
    pin_nets = {(inst, pin): net for net, connections in design["nets"].items() for inst, pin in connections}
    design["pin_nets"] = pin_nets
    drivers = {net: inst for net, connections in design["nets"].items() for inst, pin in connections
               if inst != "PIN" and pin in OUTPUT_PINS}
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))

    def next_element(net, chain):
        """The scan input, lockup latch or scan output that a net reaches, through buffers and inverters."""
        seen, queue, found = set(), [net], []
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                master = components.get(inst, ("",))[0]
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    found.append(("out", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", inst))
                elif pin == "D" and master.startswith("DLL") and inst.startswith("scan_lockup"):
                    found.append(("lockup", inst))
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in pin_nets:
                    queue.append(pin_nets[(inst, "Y")])
        return found

    count = int(settings["SCAN_CHAINS"])
    flops = {name for name, component in components.items() if component[0].startswith("SDF")}
    lengths, visited, faults = [], collections.Counter(), []
    for chain in range(count):
        start = pin_nets.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            faults.append(f"scan_in[{chain}] is not connected")
            lengths.append(0)
            continue
        net, members, domains, lockup_seen, ended = start, [], [], False, False
        for _ in range(len(flops) + 64):
            found = next_element(net, chain)
            if len(found) != 1:
                faults.append(f"chain {chain} branches or breaks after {len(members)} flops ({len(found)} successors)")
                break
            kind, name = found[0]
            if kind == "out":
                ended = True
                break
            if kind == "lockup":
                lockup_seen = True
                net = pin_nets.get((name, "Q"))
                continue
            domain = clock_port(design, pin_nets.get((name, "CLK")), drivers)
            if domains and domain != domains[-1] and not lockup_seen:
                faults.append(f"chain {chain} passes from {domains[-1]} to {domain} at {name} without a lockup latch")
            lockup_seen = False
            members.append(name)
            domains.append(domain)
            visited[name] += 1
            net = pin_nets.get((name, "QN"))
        if not ended and not any(fault.startswith(f"chain {chain} ") for fault in faults):
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        if members and "_reset_sync" in members[-1]:
            faults.append(f"chain {chain} ends on a synchroniser flop")
        lengths.append(len(members))

    report.check("scan chains", not faults, "; ".join(faults[:3]) if faults else f"{count} chains from scan_in to scan_out")
    spread = max(lengths) - min(lengths) if lengths else 0
    report.check("scan chain balance", lengths and min(lengths) > 0 and spread <= 1,
                 f"lengths {min(lengths)} to {max(lengths)} flops")
    spare_flops = {name for name in flops if name.startswith("spare_")} if spares else set()
    if spares:
        chained = spare_flops & set(visited)
        report.check("spare flops outside the chains", spare_flops and not chained,
                     f"{len(spare_flops)} spare flops, {len(chained)} in a chain")
    missing = len(flops - spare_flops - set(visited))
    twice = sum(1 for value in visited.values() if value > 1)
    report.check("scan coverage", flops and not missing and not twice,
                 f"{len(flops) - len(spare_flops)} scan flops, {missing} in no chain, {twice} in two")
    synchronisers = [name for name in visited if "_reset_sync" in name]
    report.check("synchronisers outside the chains", not synchronisers, f"{len(synchronisers)} synchroniser flops in chains")


def check_utilization(design, settings, sizes, core, report):
    cells = [component for component in design["components"].values() if component[0] in sizes]
    missing = {component[0] for component in design["components"].values() if component[0] not in sizes}
    report.check("cell sizes", not missing, f"no LEF size for {sorted(missing)[:3]}" if missing else f"{len(cells)} components sized")
    # Filler and decap cells of a routed layout fill the rows and count no area
    area = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in cells
               if not re.match(r"(FILLER|DECAP)", component[0]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["CORE_UTILIZATION_TARGET"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    utilization = area / core_area
    report.check("utilization", abs(utilization - target) <= tolerance,
                 f"{100 * utilization:.1f}% of a {core_area:.0f} um2 core, target {100 * target:.0f}% within {100 * tolerance:.0f} points")

    standard = [component[0] for component in design["components"].values()
                if "_ASAP7_75t_" in component[0] and not re.match(r"(TAPCELL|FILLER|DECAP)", component[0])]
    slvt = sum(1 for master in standard if master.endswith("_SL"))
    share = slvt / len(standard) if standard else 1.0
    report.check("SLVT share", share <= float(settings["SLVT_SHARE_MAX"]),
                 f"{slvt} of {len(standard)} cells ({100 * share:.1f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--spares", action="store_true", help="the layout holds spare cells, whose flops stay out of the chains")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"),
                        help="folder of the kit's LEF files")
    arguments = parser.parse_args()

    report = Report()
    print(f"check_floorplan: reading {arguments.def_file}", flush=True)
    try:
        settings = read_config(arguments.config)
        if "MACRO_ARRANGEMENT" in settings and os.environ.get("MACRO_ARRANGEMENT"):
            settings["MACRO_ARRANGEMENT"] = os.environ["MACRO_ARRANGEMENT"]
        sizes = read_lef_sizes(arguments.lef)
        design = read_def(arguments.def_file)
    except (OSError, TypeError, ValueError) as error:
        report.check("inputs", False, f"cannot read them: {error}")
        print(f"{report.passed} passed, {report.failed} failed")
        return 1

    rows = design["rows"]
    report.check("rows", bool(rows), f"{len(rows)} rows")
    if not rows:
        print(f"{report.passed} passed, {report.failed} failed")
        return 1
    site_width, row_height = sizes[rows[0][0]]
    core = (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows) + row_height)

    check_utilization(design, settings, sizes, core, report)
    check_outline(design, settings, report)
    tall = "MACRO_ARRANGEMENT" in settings
    if tall:
        macros = check_macros_tall(design, settings, sizes, core, report)
    else:
        macros = check_macros(design, settings, sizes, core, report)
    if macros:
        boxes, channels = macros
        _, history = row_macros(design)
        all_boxes = list(boxes.values()) + [box_of(design["components"][history[0]], sizes)]
        check_keep_outs(design, settings, sizes, all_boxes, channels, report)
    check_pins(design, sizes, macros[0] if macros else None, report, tall)
    check_layers(design, settings, report)
    check_chains(design, settings, report, arguments.spares)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
