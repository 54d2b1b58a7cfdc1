#!/usr/bin/env python3
# Gate-level patch of ECO 2

import argparse
import collections
import fnmatch
import glob
import gzip
import hashlib
import os
import pathlib
import random
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")


class PatchError(Exception):
    pass


def say(text):
    print(f"eco2_patch: {text}", flush=True)


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_cells(kit, sram_names):
    # Read the pin directions and output functions of every cell from the kit's Liberty files
    directions = collections.defaultdict(dict)
    functions = collections.defaultdict(dict)
    files = glob.glob(f"{kit}/asap7sc7p5t_*_SS_nldm_2*.lib*") + [f"{kit}/{name}.lib" for name in sram_names]
    if not files:
        raise PatchError(f"no Liberty files under {kit}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        sequential = False
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    sequential = False
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential = True
                    functions.pop(cell, None)
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and not sequential:
                    functions[cell][pin] = match.group(1)
    return directions, functions


def compile_function(text, mask):
    # Turn a Liberty function into a bit-parallel Python function of its input pins
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "-1", expression)
    if re.search(r"[^\w\s~&|^()\-]", expression):
        raise PatchError(f"cannot read the Liberty function {text}")
    return names, eval(f"lambda {', '.join(names)}: ({expression}) & {mask}")


class Netlist:
    def __init__(self, path, directions, allow_unknown=False, leave_out=None):
        text = pathlib.Path(path).read_text()
        body = text[text.index(";", text.index("module")) + 1:]
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(body):
            bits = [name] if high == "" else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.masters = {}
        self.pins = {}
        self.input_pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "wire", "module"):
                continue
            name = plain(name)
            if leave_out and fnmatch.fnmatchcase(name, leave_out):
                continue
            if master not in directions:
                if allow_unknown:
                    continue
                raise PatchError(f"{path}: no Liberty cell {master} for {name}")
            self.masters[name] = master
            pins = {}
            for pin, value in CONNECTION.findall(connections):
                value = value.strip()
                if value.startswith("{"):
                    nets = [plain(net) for net in value[1:-1].split(",")]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif value:
                    pins[pin] = plain(value)
            self.pins[name] = pins
            self.input_pins[name] = []
            for pin, net in sorted(pins.items()):
                direction = directions[master].get(pin.split("[")[0])
                if direction is None:
                    raise PatchError(f"{path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
                    self.input_pins[name].append((pin, net))
        if not self.masters:
            raise PatchError(f"{path} holds no instances")

    def kind(self, name):
        master = self.masters[name]
        if master.startswith("fake"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "register" if not master.startswith("ICG") else "gate"
        return "logic"


def function(master):
    # Name a cell's function without its drive strength and threshold voltage
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t)_\w+$", "", master)


class Simulation:
    # Bit-parallel values of every net, from random values on the boundary: ports, register and macro outputs
    WIDTH = 1024

    def __init__(self, netlist, functions, boundaries):
        self.netlist = netlist
        self.functions = functions
        self.boundaries = boundaries
        self.mask = (1 << self.WIDTH) - 1
        self.compiled = {}
        self.value = {}
        self.supports = {}

    def boundary(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest(), "big")
        return random.Random(seed).getrandbits(self.WIDTH)

    def is_boundary(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            raise PatchError(f"net {net} has no driver")
        name, pin = netlist.driver[net]
        if pin not in self.functions.get(netlist.masters[name], {}):
            return (name, pin)
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.is_boundary(current)
            if key is not None:
                self.value[current] = self.boundary(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.masters[name]
            if (master, pin) not in self.compiled:
                self.compiled[(master, pin)] = compile_function(self.functions[master][pin], self.mask)
            names, evaluate = self.compiled[(master, pin)]
            pins = self.netlist.pins[name]
            pending = [pins[n] for n in names if pins[n] not in self.value]
            if pending:
                stack.extend(pending)
                continue
            self.value[current] = evaluate(*[self.value[pins[n]] for n in names])
            stack.pop()
        return self.value[net]

    def support(self, net):
        # The boundary signals that a net's cone reads, as a bit mask over a numbering shared by both netlists
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.is_boundary(current)
            if key is not None:
                self.supports[current] = 1 << self.boundaries.setdefault(key, len(self.boundaries))
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            names, _ = self.compiled.get((self.netlist.masters[name], pin)) or \
                compile_function(self.functions[self.netlist.masters[name]][pin], self.mask)
            pins = self.netlist.pins[name]
            pending = [pins[n] for n in names if pins[n] not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            mask = 0
            for n in names:
                mask |= self.supports[pins[n]]
            self.supports[current] = mask
            stack.pop()
        return self.supports[net]

    def signature(self, net):
        return self.of(net), self.support(net)


def compare_points(netlist):
    # The inputs of registers, clock gates and macros, and the outputs, each with the net that reaches it
    points = {}
    for name, pins in netlist.pins.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        for pin, net in netlist.input_pins[name]:
            if pin not in ("CLK", "clk", "rclk", "wclk"):
                points[(name, pin)] = net
    # The scan outputs, which the RTL ties low and the chains drive, are left out
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            points[("port", port)] = port
    return points


def cone_module(module, netlist, simulation, roots, prefix):
    # A Verilog module of the cones behind the given nets, read from the cells' Liberty functions, with the
    # boundary signals as the bits of one input bus numbered as the simulation numbers them
    names = {}
    lines = []
    todo = list(roots)
    while todo:
        net = todo.pop()
        if net in names:
            continue
        key = simulation.is_boundary(net)
        if key is not None:
            names[net] = f"b[{simulation.boundaries.setdefault(key, len(simulation.boundaries))}]"
            continue
        names[net] = f"{prefix}{len(names)}"
        name, pin = netlist.driver[net]
        pins = netlist.pins[name]
        text = simulation.functions[netlist.masters[name]][pin]
        todo.extend(pins[n] for n in set(re.findall(r"[A-Za-z_]\w*", text)))
        lines.append((net, name, pin, text))
    body = [f"  wire {names[net]};" for net, *_ in lines]
    for net, name, pin, text in lines:
        pins = netlist.pins[name]
        # Write the constants first, since a boundary bit such as b[1] would read as one
        expression = re.sub(r"\b1\b", "1'b1", re.sub(r"\b0\b", "1'b0", text))
        expression = re.sub(r"(?<!')\b[A-Za-z_]\w*", lambda match: names[pins[match.group(0)]], expression)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        body.append(f"  assign {names[net]} = {expression};")
    body += [f"  assign o[{index}] = {names[net]};" for index, net in enumerate(roots)]
    return body


def prove_pairs(pairs, patched, patched_values, eco, eco_values, folder):
    # Prove each reused ECO net equal to the patched net that it stands for, as combinational functions of the
    # shared boundary, and return the pairs that are not proved
    if not pairs:
        return []
    gold = cone_module("gold", patched, patched_values, [p for p, _ in pairs], "p")
    gate = cone_module("gate", eco, eco_values, [e for _, e in pairs], "e")
    width = max(len(patched_values.boundaries), len(eco_values.boundaries), 1)
    text = [f"module gold(input [{width - 1}:0] b, output [{len(pairs) - 1}:0] o);"] + gold + ["endmodule"]
    text += [f"module gate(input [{width - 1}:0] b, output [{len(pairs) - 1}:0] o);"] + gate + ["endmodule"]
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "reuse_cones.v").write_text("\n".join(text) + "\n")
    script = "read_verilog reuse_cones.v; proc; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; " \
             "equiv_status"
    result = subprocess.run(["yosys", "-p", script], cwd=folder, capture_output=True, text=True)
    (folder / "reuse_proof.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "Found a total of" not in result.stdout and "are proven and 0 are unproven" \
            not in result.stdout and "unproven" not in result.stdout:
        raise PatchError(f"the reuse proof did not run, see {folder / 'reuse_proof.log'}")
    failed = [int(index) for index in re.findall(r"Unproven \$equiv .*\\o_gold \[(\d+)\]", result.stdout)]
    if not failed and not re.search(r"Of those cells (\d+) are proven and 0 are unproven", result.stdout):
        raise PatchError(f"the reuse proof's result was not read, see {folder / 'reuse_proof.log'}")
    return [pairs[index] for index in failed]


def clock_source(netlist, net):
    # Follow buffers and inverters back to the port or clock gate that drives a clock net
    while net not in netlist.inputs:
        name, pin = netlist.driver[net]
        master = netlist.masters[name]
        if master.startswith("ICG"):
            return f"pin {name} {pin}"
        if not re.match(r"^(BUF|INV|CKINV|HB)", master):
            raise PatchError(f"clock net {net} is driven by {name} ({master})")
        net = netlist.input_pins[name][0][1]
    return f"port {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--eco", required=True, help="netlist of the database that the patch edits")
    parser.add_argument("--kit", required=True, help="the kit's Liberty folder")
    parser.add_argument("--out", required=True, help="patch for the layout session")
    parser.add_argument("--spares", help="name pattern of the spare cells, which the patch leaves out")
    parser.add_argument("--prefix", default="eco2", help="prefix of the new cell and net names")
    args = parser.parse_args()

    try:
        srams = ["fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"]
        say("reading the Liberty pin directions and functions")
        directions, functions = read_cells(args.kit, srams)
        say(f"reading {args.patched} and {args.eco}")
        patched = Netlist(args.patched, directions)
        eco = Netlist(args.eco, directions, allow_unknown=True, leave_out=args.spares)

        # Simulate both netlists from the same random boundary values, on a numbering of the boundaries that both
        # share
        boundaries = {}
        patched_values = Simulation(patched, functions, boundaries)
        eco_values = Simulation(eco, functions, boundaries)
        say(f"simulating {Simulation.WIDTH} random patterns")

        # Find the compare points whose values differ, and the registers added and removed
        patched_points = compare_points(patched)
        eco_points = compare_points(eco)
        for point, net in list(patched_points.items()) + list(eco_points.items()):
            (patched_values if point in patched_points and patched_points[point] == net else eco_values).support(net)
        patched_keys = {patched_values.is_boundary(net) for net in patched_values.supports} - {None}
        eco_keys = {eco_values.is_boundary(net) for net in eco_values.supports} - {None}
        common = 0
        for key in patched_keys & eco_keys:
            common |= 1 << boundaries[key]
        # A point changes where its values differ, or where its cone reads a boundary that only one netlist has
        # (a new or removed register). Cones that read different sets of common boundaries with equal values
        # are restructured alike, as synthesis left redundant inputs in one of them; the proof of the patched
        # netlist settles them.
        changed = []
        new = []
        for point, net in sorted(patched_points.items()):
            if point not in eco_points:
                new.append(point)
                continue
            patched_value, patched_support = patched_values.signature(net)
            eco_value, eco_support = eco_values.signature(eco_points[point])
            if patched_value != eco_value or (patched_support ^ eco_support) & ~common:
                changed.append(point)
        new_registers = sorted({name for name, _ in new if name != "port" and patched.kind(name) == "register"})
        removed_registers = sorted(name for name in eco.masters if eco.kind(name) == "register"
                                   and name not in patched.masters and not name.startswith("scan_lockup_"))
        other_new = sorted({name for name, _ in new if name != "port"} - set(new_registers))
        if other_new:
            raise PatchError(f"new points outside new registers: {other_new[:5]}")
        say(f"{len(patched_points)} compare points: {len(changed)} changed, {len(new)} new")
        say(f"{len(new_registers)} registers added, {len(removed_registers)} removed")

        # Index the nets of the ECO database by value, leaving out constants and clock and scan nets. A net is
        # taken for another only where both values and read boundaries agree, because random patterns rarely
        # hit a wide decode (a register address) and a term behind one would otherwise be lost.
        reusable = {}
        for net, (name, pin) in eco.driver.items():
            if eco.kind(name) != "logic" or pin not in functions.get(eco.masters[name], {}):
                continue
            value = eco_values.of(net)
            if value in (0, eco_values.mask):
                continue
            reusable.setdefault(value, []).append(net)

        # Walk back from each changed or new point and copy what the ECO database lacks
        def reference(net):
            key = patched_values.is_boundary(net)
            if key is not None:
                if key[0] == "port":
                    return f"port {key[1]}"
                name, pin = key
                if name not in new_registers and name not in eco.masters:
                    raise PatchError(f"{name} drives a changed cone but is not in the ECO database")
                return f"pin {name} {pin}"
            value = patched_values.of(net)
            for candidate in reusable.get(value, []):
                if (net, candidate) in refused:
                    continue
                if eco_values.support(candidate) == patched_values.support(net):
                    return f"net {candidate}"
            return None

        # Equal values and boundaries only suggest a reuse, since random patterns rarely hit a wide decode (a
        # write enable of one register against another's). Each reuse is proved, and the walk is repeated
        # without the pairs that fail.
        refused = set()
        while True:
            copied = {}
            order = []
            pairs = []
            todo = [patched_points[point] for point in changed + new]
            seen = set()
            while todo:
                net = todo.pop()
                if net in seen:
                    continue
                seen.add(net)
                found = reference(net)
                if found is not None:
                    if found.startswith("net "):
                        pairs.append((net, found.split()[1]))
                    continue
                name, pin = patched.driver[net]
                if name not in copied:
                    copied[name] = f"{args.prefix}_cell_{len(copied)}"
                    order.append(name)
                    todo.extend(input_net for _, input_net in patched.input_pins[name])
            failed = prove_pairs(pairs, patched, patched_values, eco, eco_values, pathlib.Path(args.out).parent)
            say(f"{len(pairs) - len(failed)} of {len(pairs)} reused nets proved equal")
            if not failed:
                break
            refused.update(failed)

        net_names = {}
        reused = set()

        def net_of(net):
            found = reference(net)
            if found is not None:
                if found.startswith("net "):
                    reused.add(found)
                return found
            if net not in net_names:
                net_names[net] = f"{args.prefix}_net_{len(net_names)}"
            return f"new {net_names[net]}"

        # Give each removed register's flop to a new register on the same clock, so that its place, clock leaf
        # and scan link stay as they are, and create the rest
        lines = []
        clocks = {register: clock_source(patched, patched.pins[register]["CLK"]) for register in new_registers}
        renamed = {}
        def likeness(removed, candidate):
            stem = re.sub(r"\[\d+\].*", "", removed)
            shared = len(os.path.commonprefix([stem, re.sub(r"\[\d+\].*", "", candidate)]))
            index = re.search(r"\[(\d+)\]", removed), re.search(r"\[(\d+)\]", candidate)
            same_index = all(index) and index[0].group(1) == index[1].group(1)
            return -shared, not same_index, candidate

        for register in removed_registers:
            clock = clock_source(eco, eco.pins[register]["CLK"])
            for candidate in sorted(new_registers, key=lambda name: likeness(register, name)):
                if candidate not in renamed.values() and clocks[candidate] == clock:
                    renamed[register] = candidate
                    break
            else:
                lines.append(f"remove {register}")
        for register, candidate in renamed.items():
            lines.append(f"rename {register} {candidate}")
        for register in new_registers:
            clock = clocks[register]
            if clock.startswith("pin ") and clock.split()[1] not in eco.masters:
                raise PatchError(f"clock gate of {register} is not in the ECO database")
            if register not in renamed.values():
                lines.append(f"register {register} {patched.masters[register]} {clock}")
        for name in order:
            lines.append(f"cell {copied[name]} {patched.masters[name]}")
            for pin, net in sorted(patched.pins[name].items()):
                lines.append(f"connect {copied[name]} {pin} {net_of(net)}")
        for register in new_registers:
            for pin, net in patched.input_pins[register]:
                if pin != "CLK":
                    lines.append(f"connect {register} {pin} {net_of(net)}")
        for point in changed:
            name, pin = point
            if name == "port":
                raise PatchError(f"output {pin} changes, which the patch does not allow")
            lines.append(f"reconnect {name} {pin} {net_of(patched_points[point])}")

        say(f"{len(order)} cells copied from the patched netlist, {len(reused)} nets of the ECO database reused")
        masters = collections.Counter(function(patched.masters[name]) for name in order)
        say("copied cells by function: " + ", ".join(f"{m} {c}" for m, c in masters.most_common(12)))
        for point in changed:
            say(f"changed {point[0]}/{point[1]}")
        say(f"{len(renamed)} flops of removed registers taken by new registers")
        header = [f"# generated by scripts/eco2_patch.py from {args.patched} and {args.eco}",
                  f"summary points {len(patched_points)} changed {len(changed)} new {len(new)}",
                  f"summary registers_added {len(new_registers)} registers_removed {len(removed_registers)}"
                  f" flops_renamed {len(renamed)}",
                  f"summary cells_copied {len(order)} nets_reused {len(reused)}"]
        pathlib.Path(args.out).write_text("\n".join(header + lines) + "\n")
        say(f"patch written to {args.out}")
    except PatchError as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
