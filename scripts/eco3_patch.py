#!/usr/bin/env python3
# Gate-level patch of ECO 3 on spare cells

import argparse
import collections
import gzip
import hashlib
import itertools
import math
import pathlib
import random
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco2_patch as base  # noqa: E402

# Spare kinds that take logic, with their masters; flops take the new registers
SPARE_GATES = {
    "inv": "INVx1_ASAP7_75t_R", "buf2": "BUFx2_ASAP7_75t_R", "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R", "and2": "AND2x2_ASAP7_75t_R",
    "or2": "OR2x2_ASAP7_75t_R", "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
}
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
# Areas that the mapping sees, in place of the cells' own. They price each kind by how many spares can take it:
# an inverting gate with inputs tied takes an inverter's, NAND2's or NOR2's function, so those are cheap, and
# a cluster holds one AND2, OR2 and XOR2 each, which only take their own.
MAPPING_AREAS = {
    "INVx1_ASAP7_75t_R": 0.5, "NAND2x1_ASAP7_75t_R": 1.0, "NOR2x1_ASAP7_75t_R": 1.0,
    "AOI21x1_ASAP7_75t_R": 1.2, "OAI21x1_ASAP7_75t_R": 1.2, "AOI22x1_ASAP7_75t_R": 1.5,
    "OAI22x1_ASAP7_75t_R": 1.5, "AND2x2_ASAP7_75t_R": 2.0, "OR2x2_ASAP7_75t_R": 2.0, "XOR2x1_ASAP7_75t_R": 3.0,
    "BUFx2_ASAP7_75t_R": 3.0,
}
# Densities of ones in the eight blocks of 128 patterns. Sparse and dense blocks reach wide decodes (a register
# address) and saturating sums, which even patterns almost never do.
DENSITIES = (0.5, 0.125, 0.875, 1 / 32, 31 / 32, 0.5, 0.25, 0.75)
# Rounds of the search, and forms tried for one target
ROUNDS = 40
TRIES = 30
# Most groups of leaf literals tried for one term size, and most literals paired from the whole netlist
GROUPS = 3_000_000
PAIRS = 3000


class PatchError(Exception):
    pass


def say(text):
    print(f"eco3_patch: {text}", flush=True)


class WeightedSimulation(base.Simulation):
    def __init__(self, netlist, functions, boundaries, counterexamples):
        super().__init__(netlist, functions, boundaries)
        self.counterexamples = counterexamples
        self.mask = (1 << (self.WIDTH + len(counterexamples))) - 1

    def boundary(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
        generator = random.Random(seed)
        block = self.WIDTH // len(DENSITIES)
        value = 0
        for index, density in enumerate(DENSITIES):
            bits = 0
            for bit in range(block):
                if generator.random() < density:
                    bits |= 1 << bit
            value |= bits << (block * index)
        for index, pattern in enumerate(self.counterexamples):
            if pattern.get(key):
                value |= 1 << (self.WIDTH + index)
        return value


def read_patch(path):
    registers = []
    cells = {}
    connections = collections.defaultdict(list)
    reconnects = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0] in ("#", "summary"):
            continue
        if fields[0] == "register":
            registers.append(fields[1:])
        elif fields[0] == "cell":
            cells[fields[1]] = fields[2]
        elif fields[0] == "connect":
            connections[fields[1]].append((fields[2], " ".join(fields[3:])))
        elif fields[0] == "reconnect":
            reconnects.append((fields[1], fields[2], " ".join(fields[3:])))
        elif fields[0] in ("remove", "rename"):
            raise PatchError(f"ECO 3 takes no {fields[0]} line: {line}")
        else:
            raise PatchError(f"unread patch line: {line}")
    return registers, cells, connections, reconnects


class Literal:
    def __init__(self, reference, value, inverted):
        self.reference = reference
        self.value = value
        self.inverted = inverted

    def text(self, names):
        return ("~" if self.inverted else "") + names[self.reference]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--eco", required=True, help="netlist of the database that the patch edits")
    parser.add_argument("--kit", required=True, help="the kit's Liberty folder")
    parser.add_argument("--spares", default="spare_*", help="name pattern of the spare cells")
    parser.add_argument("--patch", required=True, help="the patch as derived from the cones of the patched netlist")
    parser.add_argument("--logic", required=True, help="Verilog module of the new logic, for mapping")
    parser.add_argument("--library", required=True, help="Liberty file of the spare gates, for mapping")
    parser.add_argument("--mapped", help="the new logic mapped onto the spare gates")
    parser.add_argument("--out", help="patch on spare cells")
    args = parser.parse_args()

    try:
        if args.mapped:
            return write_mapped(args)
        return resubstitute(args)
    except (PatchError, base.PatchError) as error:
        say(f"FAIL {error}")
        return 1


def resubstitute(args):
    srams = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]
    say("reading the Liberty pin directions and functions")
    directions, functions = base.read_cells(args.kit, srams)
    patched = base.Netlist(args.patched, directions)
    eco = base.Netlist(args.eco, directions, allow_unknown=True, leave_out=args.spares)
    registers, cells, connections, reconnects = read_patch(args.patch)
    folder = pathlib.Path(args.logic).parent
    folder.mkdir(parents=True, exist_ok=True)

    # Name each target: the inputs of the new registers and the changed points, with the net of the patched
    # netlist that drives it and, for a changed point, the net that drives it now
    new_registers = [register for register, *_ in registers]
    targets = []
    patched_points = base.compare_points(patched)
    eco_points = base.compare_points(eco)
    for register in new_registers:
        for pin, net in patched.input_pins[register]:
            if pin != "CLK":
                targets.append(((register, pin), net, None))
    for name, pin, _ in reconnects:
        targets.append(((name, pin), patched_points[(name, pin)], eco_points[(name, pin)]))
    open_targets = []
    for point, net, old_net in targets:
        reference, cone = cone_of(point, cells, connections, reconnects, directions)
        if len(cone) > 2:
            open_targets.append((point, net, old_net, len(cone)))

    # Search small forms on weighted patterns and on the counterexamples of the forms refused so far
    # Each form that the patterns allow is proved by SAT. A refused form gives a counterexample, which joins the
    # patterns of every later round, so that wide decodes which no random pattern reaches are still told apart.
    boundaries = {}
    counterexamples = []
    forms = {}
    tried = collections.Counter()
    for round_index in range(ROUNDS):
        if not open_targets:
            break
        patched_values = WeightedSimulation(patched, functions, boundaries, counterexamples)
        eco_values = WeightedSimulation(eco, functions, boundaries, counterexamples)
        mask = patched_values.mask
        literals = gather_literals(patched, patched_values, eco, eco_values, new_registers, mask)
        say(f"round {round_index}: {len(counterexamples)} counterexamples, {len(literals) // 2} literals")
        still_open = []
        for point, net, old_net, cone_size in open_targets:
            target = patched_values.of(net)
            old = eco_values.of(old_net) if old_net else None
            leaves = leaf_literals(point, cells, connections, reconnects, directions, patched, patched_values, eco,
                                   eco_values, new_registers, mask)
            found = search(target, old, literals, leaves, mask)
            if not found or tried[point] >= TRIES:
                say(f"{point[0]}/{point[1]}: no small form, the cone of {cone_size} cells is kept")
                continue
            form = found[0]
            tried[point] += 1
            proved, counterexample = prove_form(form, net, old_net, patched, patched_values, eco, eco_values,
                                                folder)
            if proved:
                forms[point] = form
                say(f"{point[0]}/{point[1]}: {describe(form)} proved, in place of a cone of {cone_size} cells")
                continue
            if counterexample is None:
                raise PatchError(f"the proof of {describe(form)} gave neither a proof nor a counterexample")
            say(f"{point[0]}/{point[1]}: {describe(form)} refused")
            counterexamples.append(counterexample)
            still_open.append((point, net, old_net, cone_size))
        open_targets = still_open
    for point, net, old_net, cone_size in open_targets:
        say(f"{point[0]}/{point[1]}: rounds ran out, the cone of {cone_size} cells is kept")

    # Write the new logic as one module over the references that it reads
    write_logic(args, targets, forms, cells, connections, reconnects, functions, directions, registers)
    return 0


def cone_of(point, cells, connections, reconnects, directions):
    """The reference that the patch gives a target, and the copied cells of its cone"""
    name, pin = point
    reference = dict(connections.get(name, [])).get(pin)
    if reference is None:
        reference = next(r for n, p, r in reconnects if (n, p) == point)
    drivers = {}
    for cell, pins in connections.items():
        if cell in cells:
            for cell_pin, cell_reference in pins:
                if directions[cells[cell]].get(cell_pin) == "output":
                    drivers[cell_reference] = cell
    cone = set()
    todo = [reference]
    while todo:
        current = todo.pop()
        if current in drivers and drivers[current] not in cone:
            cone.add(drivers[current])
            todo.extend(r for p, r in connections[drivers[current]]
                        if directions[cells[drivers[current]]].get(p) != "output")
    return reference, cone


def gather_literals(patched, patched_values, eco, eco_values, new_registers, mask):
    """Every net of the ECO database that is not constant, its ports and the new registers' outputs, in both
    polarities"""
    pool = {}
    for net, (name, pin) in eco.driver.items():
        if eco.kind(name) == "macro":
            continue
        value = eco_values.of(net)
        if value in (0, mask):
            continue
        pool.setdefault(value, f"net {net}")
    for port in eco.inputs:
        pool.setdefault(eco_values.of(port), f"port {port}")
    for register in new_registers:
        for pin, net in patched.pins[register].items():
            if patched.driver.get(net) == (register, pin):
                pool.setdefault(patched_values.of(net), f"pin {register} {pin}")
    literals = []
    for value, reference in pool.items():
        literals.append(Literal(reference, value, False))
        literals.append(Literal(reference, value ^ mask, True))
    return literals


def search(target, old, literals, leaves, mask):
    """Small forms of target, the simplest first: a literal, or two or three literals in an AND or OR, and for a
    changed point the old net OR an AND of literals. Terms of three literals or more are taken from the leaves
    of the target's copied cone, which hold its decodes."""
    found = []
    for literal in literals:
        if literal.value == target:
            found.append(("literal", literal))
    # Keep the tightest literals, those nearest the target in ones, where there are many
    every_covering = [literal for literal in literals if target & ~literal.value & mask == 0]
    covering = sorted(every_covering, key=lambda literal: bin(literal.value).count("1"))[:PAIRS]
    covered = [literal for literal in literals if literal.value & ~target & mask == 0]
    covered = sorted(covered, key=lambda literal: -bin(literal.value).count("1"))[:PAIRS]
    for first, second in itertools.combinations(covering, 2):
        if first.value & second.value == target:
            found.append(("and", first, second))
    for first, second in itertools.combinations(covered, 2):
        if first.value | second.value == target:
            found.append(("or", first, second))
    # Complete the tightest pairs with a third literal from the whole list, which may be a dense one (a
    # saturation flag that random sums almost always raise)
    pairs = sorted(itertools.combinations(covering[:300], 2),
                   key=lambda pair: bin(pair[0].value & pair[1].value).count("1"))[:200]
    for first, second in pairs:
        both = first.value & second.value
        for third in every_covering:
            if both & third.value == target and third is not first and third is not second:
                found.append(("and", first, second, third))
    leaf_covering = [literal for literal in leaves if target & ~literal.value & mask == 0]
    for size in (3, 4, 5):
        if math.comb(len(leaf_covering), size) > GROUPS:
            break
        for group in itertools.combinations(leaf_covering, size):
            value = mask
            for literal in group:
                value &= literal.value
            if value == target:
                found.append(("and", *group))
    if old is not None and old & ~target & mask == 0:
        needed = target & ~old & mask
        terms = [literal for literal in literals if needed & ~literal.value & mask == 0]
        terms = sorted(terms, key=lambda literal: bin(literal.value & ~old & mask).count("1"))[:PAIRS]
        for first, second in itertools.combinations(terms, 2):
            term = first.value & second.value
            if term & ~target & mask == 0 and old | term == target:
                found.append(("old_or_and", first, second))
        leaf_terms = [literal for literal in leaves if needed & ~literal.value & mask == 0]
        for size in (1, 2, 3, 4, 5):
            if math.comb(len(leaf_terms), size) > GROUPS:
                break
            for group in itertools.combinations(leaf_terms, size):
                term = mask
                for literal in group:
                    term &= literal.value
                if term & ~target & mask == 0 and old | term == target:
                    found.append(("old_or_and", *group))
    return found


def leaf_literals(point, cells, connections, reconnects, directions, patched, patched_values, eco, eco_values,
                  new_registers, mask):
    """The literals of the references that a target's copied cone reads"""
    _, cone = cone_of(point, cells, connections, reconnects, directions)
    references = set()
    for cell in cone:
        for pin, reference in connections[cell]:
            if directions[cells[cell]].get(pin) != "output" and not reference.startswith("new "):
                references.add(reference)
    literals = []
    for reference in sorted(references):
        kind, *rest = reference.split()
        if kind == "net":
            value = eco_values.of(rest[0])
        elif kind == "port":
            value = eco_values.of(rest[0])
        elif rest[0] in new_registers:
            value = patched_values.of(patched.pins[rest[0]][rest[1]])
        else:
            reference = f"net {eco.pins[rest[0]][rest[1]]}"
            value = eco_values.of(reference.split()[1])
        if value in (0, mask):
            continue
        literals.append(Literal(reference, value, False))
        literals.append(Literal(reference, value ^ mask, True))
    return literals


def describe(form):
    kind, *items = form
    return kind + " " + ", ".join(("~" if item.inverted else "") + item.reference for item in items)


def expression(form, names, old_name):
    kind, *items = form
    texts = [item.text(names) for item in items]
    if kind == "literal":
        return texts[0]
    if kind == "and":
        return " & ".join(texts)
    if kind == "or":
        return " | ".join(texts)
    return f"{old_name} | ({' & '.join(texts)})"


def prove_form(form, net, old_net, patched, patched_values, eco, eco_values, folder):
    """Prove a form equal to the patched net, both as functions of the shared boundary"""
    kind, *items = form
    gold = base.cone_module("gold", patched, patched_values, [net], "p")
    eco_nets = [item.reference.split()[1] for item in items if item.reference.startswith("net ")]
    if old_net:
        eco_nets.append(old_net)
    gate = base.cone_module("gate", eco, eco_values, eco_nets, "e") if eco_nets else []
    body = []
    for line in gate:
        match = re.match(r"  assign o\[(\d+)\] = (.*);", line)
        body.append(f"  wire w{match.group(1)} = {match.group(2)};" if match else line)
    names = {}
    for item in items:
        reference = item.reference
        if reference.startswith("net "):
            names[reference] = f"w{eco_nets.index(reference.split()[1])}"
        elif reference.startswith("port "):
            key = ("port", reference.split()[1])
            names[reference] = f"b[{eco_values.boundaries.setdefault(key, len(eco_values.boundaries))}]"
        else:
            _, register, pin = reference.split()
            key = (register, pin)
            names[reference] = f"b[{patched_values.boundaries.setdefault(key, len(patched_values.boundaries))}]"
    old_name = f"w{len(eco_nets) - 1}" if old_net else None
    width = max(len(patched_values.boundaries), 1)
    text = [f"module gold(input [{width - 1}:0] b, output [0:0] o);"] + gold + ["endmodule"]
    text += [f"module gate(input [{width - 1}:0] b, output [0:0] o);"] + body
    text += [f"  assign o[0] = {expression(form, names, old_name)};", "endmodule"]
    text += ["module miter(input [%d:0] b, output d);" % (width - 1), "  wire [0:0] g, h;",
             "  gold u_gold(.b(b), .o(g));", "  gate u_gate(.b(b), .o(h));", "  assign d = g[0] ^ h[0];",
             "endmodule"]
    (folder / "form_proof.v").write_text("\n".join(text) + "\n")
    script = "read_verilog form_proof.v; hierarchy -top miter; proc; flatten; opt_clean; " \
             "sat -prove d 0 -dump_vcd form_counterexample.vcd"
    vcd = folder / "form_counterexample.vcd"
    if vcd.exists():
        vcd.unlink()
    result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
    (folder / "form_proof.log").write_text(result.stdout + result.stderr)
    if "SAT proof finished - no model found: SUCCESS!" in result.stdout:
        return True, None
    if "SAT proof finished - model found: FAIL!" not in result.stdout or not vcd.exists():
        raise PatchError(f"the SAT proof did not run, see {folder / 'form_proof.log'}")
    # Read the boundary values of the counterexample
    # The dump holds only the ranges of the boundary that the cones read, each as a vector of its own.
    ranges = {}
    values = {}
    for line in vcd.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["$var", "wire"] and len(fields) >= 5 and fields[4] in ("b", "\\b"):
            size = int(fields[2])
            match = re.match(r"\[(\d+)[_:](\d+)\]", fields[5]) if len(fields) > 6 else None
            low = int(match.group(2)) if match else (int(re.match(r"\[(\d+)\]", fields[5]).group(1))
                                                     if len(fields) > 6 else 0)
            ranges[fields[3]] = (low, size)
        elif len(fields) == 2 and fields[1] in ranges and fields[1] not in values and fields[0][0] == "b":
            values[fields[1]] = fields[0][1:]
        elif len(fields) == 1 and fields[0][:1] in "01" and fields[0][1:] in ranges and fields[0][1:] not in values:
            values[fields[0][1:]] = fields[0][0]
    if not ranges or set(values) != set(ranges):
        raise PatchError(f"no boundary values in {vcd}")
    bits = ["0"] * width
    for identifier, (low, size) in ranges.items():
        text = values[identifier].rjust(size, "0")
        for offset in range(size):
            bits[low + offset] = text[size - 1 - offset]
    numbering = {index: key for key, index in patched_values.boundaries.items()}
    pattern = {}
    for index in range(width):
        if bits[index] == "1" and index in numbering:
            pattern[numbering[index]] = 1
    return False, pattern


def write_logic(args, targets, forms, cells, connections, reconnects, functions, directions, registers):
    names = {}
    inputs = []

    def input_name(reference):
        if reference not in names:
            names[reference] = f"i{len(inputs)}"
            inputs.append(reference)
        return names[reference]

    body = []
    wires = {}

    def wire_name(reference):
        if reference.startswith("new "):
            if reference not in wires:
                wires[reference] = f"n{len(wires)}"
            return wires[reference]
        return input_name(reference)

    # Copy the cells of every cone that keeps its cells, as their Liberty functions
    kept = set()
    for point, net, old_net in targets:
        if point in forms:
            continue
        name, pin = point
        reference = dict(connections.get(name, [])).get(pin)
        if reference is None:
            reference = next(r for n, p, r in reconnects if (n, p) == point)
        todo = [reference]
        while todo:
            current = todo.pop()
            for cell, pins in connections.items():
                if cell not in cells or cell in kept:
                    continue
                outputs = [r for p, r in pins if directions[cells[cell]].get(p) == "output"]
                if current in outputs:
                    kept.add(cell)
                    todo.extend(r for p, r in pins if directions[cells[cell]].get(p) != "output")
    for cell in sorted(kept):
        pins = dict(connections[cell])
        for pin, reference in sorted(pins.items()):
            if directions[cells[cell]].get(pin) != "output":
                continue
            text = functions[cells[cell]][pin]
            expression_text = re.sub(r"[A-Za-z_]\w*", lambda match: wire_name(pins[match.group(0)]), text)
            expression_text = expression_text.replace("!", "~").replace("*", "&").replace("+", "|")
            body.append(f"  assign {wire_name(reference)} = {expression_text};")

    # Write each target, by its small form or by the net of its cone
    outputs = []
    for point, net, old_net in targets:
        output = f"o{len(outputs)}"
        outputs.append(point)
        if point in forms:
            literal_names = {item.reference: input_name(item.reference) for item in forms[point][1:]}
            old_name = input_name(f"net {old_net}") if old_net else None
            body.append(f"  assign {output} = {expression(forms[point], literal_names, old_name)};")
        else:
            name, pin = point
            reference = dict(connections.get(name, [])).get(pin)
            if reference is None:
                reference = next(r for n, p, r in reconnects if (n, p) == point)
            body.append(f"  assign {output} = {wire_name(reference)};")
    ports = [f"input {name}" for name in (names[r] for r in inputs)] + [f"output o{i}" for i in range(len(outputs))]
    text = [f"// generated by scripts/eco3_patch.py from {args.patch}", f"module eco3_logic({', '.join(ports)});"]
    text += [f"  wire {name};" for name in wires.values()] + body + ["endmodule"]
    pathlib.Path(args.logic).write_text("\n".join(text) + "\n")
    table = [f"input {names[reference]} {reference}" for reference in inputs]
    table += [f"output o{index} {name} {pin}" for index, (name, pin) in enumerate(outputs)]
    table += [f"register {' '.join(fields)}" for fields in registers]
    table += [f"changed {name} {pin}" for name, pin, _ in reconnects]
    pathlib.Path(args.logic).with_suffix(".ports").write_text("\n".join(table) + "\n")
    say(f"{len(forms)} targets by a small form, {len(kept)} cone cells kept, {len(inputs)} inputs, "
        f"{len(outputs)} outputs in {args.logic}")

    # Write the Liberty of the spare gates, cut from the kit's SS files, for the mapping
    write_library(args.kit, args.library)


def write_library(kit, path):
    wanted = set(MAPPING_AREAS)
    header = None
    cells = []
    for group in ("INVBUF", "SIMPLE", "AO", "OA"):
        files = sorted(pathlib.Path(kit).glob(f"asap7sc7p5t_{group}_RVT_SS_nldm_2*.lib*"))
        if not files:
            raise PatchError(f"no {group} Liberty file under {kit}")
        opener = gzip.open if files[0].suffix == ".gz" else open
        with opener(files[0], "rt") as stream:
            text = stream.read()
        starts = [match.start() for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        if header is None:
            header = text[:starts[0]]
        for start in starts:
            name = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text[start:]).group(1)
            if name not in wanted:
                continue
            depth = 0
            index = text.index("{", start)
            for position in range(index, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        cell = re.sub(r"area\s*:\s*[0-9.eE+-]+", f"area : {MAPPING_AREAS[name]}",
                                      text[start:position + 1], count=1)
                        cells.append(cell)
                        break
    found = {re.match(r"\s*cell\s*\(\s*\"?(\w+)", cell).group(1) for cell in cells}
    if found != wanted:
        raise PatchError(f"spare gates missing from the kit's Liberty: {sorted(wanted - found)}")
    header = header.replace("library (", "library (rxbf_spare_gates_", 1) if "library (" in header else header
    pathlib.Path(path).write_text(f"/* cut from the kit's SS Liberty by scripts/eco3_patch.py, areas set to the spares' "
                                  f"prices */\n{header}"
                                  + "\n".join(cells) + "\n}\n")


def write_mapped(args):
    table = pathlib.Path(args.logic).with_suffix(".ports").read_text().splitlines()
    inputs = {}
    outputs = {}
    registers = []
    changed = set()
    for line in table:
        fields = line.split()
        if fields[0] == "input":
            inputs[fields[1]] = " ".join(fields[2:])
        elif fields[0] == "output":
            outputs[fields[1]] = (fields[2], fields[3])
        elif fields[0] == "register":
            registers.append(fields[1:])
        elif fields[0] == "changed":
            changed.add((fields[1], fields[2]))
    text = pathlib.Path(args.mapped).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    masters = {master: kind for kind, master in SPARE_GATES.items()}
    lines = []
    counts = collections.Counter()
    names = {}
    assigns = dict(re.findall(r"assign\s+(\\?\S+)\s*=\s*(\\?\S+)\s*;", body))

    def reference(net):
        net = base.plain(net)
        while net in assigns:
            net = base.plain(assigns[net])
        if net in inputs:
            return inputs[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return "tie " + ("low" if net.endswith("0") else "high")
        if net not in names:
            names[net] = f"new eco3_net_{len(names)}"
        return names[net]

    cells = 0
    for master, name, connections in base.INSTANCE.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        if master not in masters:
            raise PatchError(f"mapped logic holds {master}, which no spare provides")
        lines.append(f"cell eco3_cell_{cells} {master} {masters[master]}")
        for pin, net in base.CONNECTION.findall(connections):
            lines.append(f"connect eco3_cell_{cells} {pin} {reference(net.strip())}")
        counts[masters[master]] += 1
        cells += 1
    result = [f"# generated by scripts/eco3_patch.py from {args.mapped}",
              f"summary registers_added {len(registers)} gates {cells}"]
    for register, master, *clock in registers:
        result.append(f"register {register} {SPARE_FLOP} {' '.join(clock)}")
    result += lines
    for output, (name, pin) in outputs.items():
        source = reference(output)
        if (name, pin) in changed:
            result.append(f"reconnect {name} {pin} {source}")
        else:
            result.append(f"connect {name} {pin} {source}")
    pathlib.Path(args.out).write_text("\n".join(result) + "\n")
    say(f"{len(registers)} registers and {cells} gates on spare kinds: "
        + ", ".join(f"{kind} {count}" for kind, count in counts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
