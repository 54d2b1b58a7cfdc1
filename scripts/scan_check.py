#!/usr/bin/env python3
"""Scan shift check of the placed netlist"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
from collections import Counter

HOOK = "tools/fourstate_sim.sh"
BENCH = "tests/scan/scan_tb.sv"
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB\dx)")
INVERTING = re.compile(r"^(INV|CKINV)")
# A spare AND2 with one input tied high, or OR2 with one tied low, serves as a buffer
TIED_GATES = ((re.compile(r"^AND2x"), "1"), (re.compile(r"^OR2x"), "0"))
SPARE_PREFIX = "spare_"
RECORD_LINES = [
    ("total", re.compile(r"Scan stitch: (\d+) flops in (\d+) chains$")),
    ("chain", re.compile(r"Scan stitch: chain (\d+) holds (\d+) flops$")),
    ("lockups", re.compile(r"Scan stitch: (\d+) lockup latches$")),
]


class CheckError(Exception):
    pass


def read_record(path):
    """Chain lengths and lockup count from the stitching step's log."""
    if not path.is_file():
        raise CheckError(f"stitching record {path} not found")
    total = chains = lockups = None
    lengths = {}
    for line in path.read_text(errors="replace").splitlines():
        line = line.strip()
        if not line.startswith("Scan stitch:"):
            continue
        for kind, pattern in RECORD_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            raise CheckError(f"unparsed record line: {line}")
        numbers = [int(value) for value in match.groups()]
        if kind == "total":
            total, chains = numbers
        elif kind == "chain":
            if numbers[0] in lengths:
                raise CheckError(f"chain {numbers[0]} recorded twice")
            lengths[numbers[0]] = numbers[1]
        else:
            lockups = numbers[0]
    if total is None or lockups is None:
        raise CheckError(f"{path} holds no complete stitching record")
    if sorted(lengths) != list(range(chains)):
        raise CheckError(f"record lists chains {sorted(lengths)}, not 0 to {chains - 1}")
    if sum(lengths.values()) != total:
        raise CheckError(f"record's chains hold {sum(lengths.values())} flops, not {total}")
    return [lengths[chain] for chain in range(chains)], lockups


class Netlist:
    """A flat gate-level netlist as the layout tool writes it."""

    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.spans = {}
        self.loads = {}
        self.alias = {}
        self.ports = set()
        self._parse()

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _parse(self):
        text = self.text
        modules = re.findall(r"^\s*module\s", text, re.M)
        if len(modules) != 1:
            raise CheckError(f"netlist holds {len(modules)} modules, not one flat top")
        body_start = text.index(";", text.index("module")) + 1
        body_end = text.rindex("endmodule")
        position = body_start
        for match in re.finditer(r"(\\\S+\s|[^;\\])*;", text[body_start:body_end]):
            statement = match.group(0)
            start = body_start + match.start()
            position = body_start + match.end()
            self._statement(statement.strip().rstrip(";").strip(), start, position)
        if text[position:body_end].strip():
            raise CheckError(f"unparsed netlist text: {text[position:body_end].strip()[:80]}")

        # Resolve assigned nets and index the loads of every net
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self._find(net)
                pins[pin] = net
                self.loads.setdefault(net, []).append((name, pin))
        self.ports = {self._find(port) for port in self.ports}

        # Note the level of every tie net
        self.ties = {}
        for master, pins in self.instances.values():
            if master.startswith("TIEHI") and "H" in pins:
                self.ties[pins["H"]] = "1"
            elif master.startswith("TIELO") and "L" in pins:
                self.ties[pins["L"]] = "0"

    def _statement(self, statement, start, end):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement:
            return
        word = statement.split()[0]
        if word in ("input", "output", "inout", "wire"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed declaration: {statement[:80]}")
            if word != "wire":
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports.add(f"{name}[{bit}]")
                    else:
                        self.ports.add(name)
            return
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?|\d+'b[01])$", statement)
            if not match:
                raise CheckError(f"unparsed assignment: {statement[:80]}")
            self.alias[self._find(match.group(1))] = self._find(match.group(2))
            return
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        master, name, body = match.groups()
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+|[^()\s]*)\s*\)", body)
        if len(connections) != len(re.findall(r"\.\w+\s*\(", body)):
            raise CheckError(f"unparsed connections of {name}")

        # Number the bits of a bus pin from its concatenation, most significant first
        pins = {}
        for pin, net in connections:
            if net.startswith("{"):
                bits = re.findall(r"\\\S+|[^,\s{}]+", net)
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        self.instances[name] = (master, pins)
        self.spans[name] = (start, end)

    def output_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def passes(self, name, pin):
        """Whether a gate passes the value at one input on to its output unchanged or inverted."""
        master, pins = self.instances[name]
        if PASS_THROUGH.match(master):
            return pin == "A"
        for pattern, level in TIED_GATES:
            if pattern.match(master) and pin in ("A", "B"):
                return self.ties.get(pins.get("B" if pin == "A" else "A")) == level
        return False


def next_links(netlist, net):
    """Scan inputs, lockup latches and ports that a net reaches through buffers and inverters."""
    found = []
    seen = {net}
    queue = [(net, 0)]
    while queue:
        net, inversions = queue.pop()
        if net in netlist.ports:
            found.append(("port", net, inversions))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name][0]
            if master.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master.startswith("DLL") and pin == "D" and name.startswith("scan_lockup"):
                found.append(("latch", name, inversions))
            elif netlist.passes(name, pin):
                output = netlist.output_net(name, "Y")
                if output and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTING.match(master))))
    return [link for link in found if not (link[0] == "port" and not link[1].startswith("scan_out["))]


def trace_chain(netlist, chain):
    """Follow one chain from scan_in to scan_out; return its flops, latches and inversions."""
    net = f"scan_in[{chain}]"
    flops, latches, inverters = [], 0, 0
    visited = set()
    while True:
        links = next_links(netlist, net)
        if len(links) != 1:
            where = f"after {len(flops)} flops" if flops else "at scan_in"
            what = ", ".join(link[1] for link in links[:3]) or "nothing"
            raise CheckError(f"chain {chain} reaches {what} {where}")
        kind, name, inversions = links[0]
        inverters += inversions
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {name}")
            return flops, latches, inverters
        if name in visited:
            raise CheckError(f"chain {chain} loops back to {name}")
        visited.add(name)
        if kind == "flop":
            flops.append(name)
            net = netlist.output_net(name, "QN")
        else:
            latches += 1
            net = netlist.output_net(name, "Q")
        if net is None:
            raise CheckError(f"chain {chain}: {name} drives nothing")


def unused_spare(netlist, name, ties):
    """A spare flop whose inputs all sit on a spare tie net and whose output drives nothing."""
    for pin, net in netlist.instances[name][1].items():
        if net in ties:
            continue
        if pin == "QN" and net not in netlist.ports and netlist.loads.get(net) == [(name, pin)]:
            continue
        return False
    return True


def mutate(netlist, case, orders, out):
    """Write a copy of the netlist with the case's links cut, swapped or dropped."""
    edits = {}
    for line in case.read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            numbers = [int(word) for word in words[1:]]
            chain = numbers[0]
            if min(numbers) < 0 or 0 in numbers[1:]:
                raise ValueError
            flops = [orders[chain][position - 1] for position in numbers[1:]]
        except (ValueError, IndexError):
            raise CheckError(f"unparsed case line: {line}")
        if words[0] == "cut" and len(flops) == 1:
            edits[flops[0]] = ""
            print(f"scan_check: cutting the scan input of chain {chain} flop {numbers[1]} ({flops[0]})")
        elif words[0] == "drop" and len(flops) == 1 and numbers[1] < len(orders[chain]):
            following = orders[chain][numbers[1]]
            edits[flops[0]], edits[following] = "", netlist.instances[flops[0]][1]["SI"]
            print(f"scan_check: taking chain {chain} flop {numbers[1]} ({flops[0]}) off the chain")
        elif words[0] == "swap" and len(flops) == 2:
            first, second = (netlist.instances[flop][1]["SI"] for flop in flops)
            edits[flops[0]], edits[flops[1]] = second, first
            print(f"scan_check: swapping the scan inputs of chain {chain} flops {numbers[1]} and {numbers[2]}")
        else:
            raise CheckError(f"unparsed case line: {line}")
    if not edits:
        raise CheckError(f"{case} makes no change")

    # Rewrite the SI connection inside each edited instance
    text = netlist.text
    pieces, position = [], 0
    for name in sorted(edits, key=lambda name: netlist.spans[name][0]):
        start, end = netlist.spans[name]
        statement, count = re.subn(r"\.SI\s*\((\\\S+\s|[^()])*\)", f".SI({edits[name]})", text[start:end])
        if count != 1:
            raise CheckError(f"{name} has {count} SI connections")
        pieces += [text[position:start], statement]
        position = end
    pieces.append(text[position:])
    out.write_text("".join(pieces))


def write_package(path, lengths, inverts):
    path.write_text(
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {len(lengths)};\n"
        f"  localparam int MAX_LENGTH = {max(lengths)};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(bit)) for bit in inverts)}}};\n"
        "endpackage\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--record", required=True, type=pathlib.Path, help="log of the stitching step")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models")
    parser.add_argument("--config", default="flow/config.mk", type=pathlib.Path)
    parser.add_argument("--out", default="build/checks/scan", type=pathlib.Path)
    parser.add_argument("--mutate", type=pathlib.Path, help="bad input: links to cut, swap or drop first")
    parser.add_argument("--reference-record", type=pathlib.Path,
                        help="stitching record of the layout that this one changed, to compare chain lengths with")
    args = parser.parse_args()

    faults = []
    out = args.out / (args.mutate.stem if args.mutate else "placed")
    out.mkdir(parents=True, exist_ok=True)
    try:
        for path in (args.netlist, args.cells, args.config, pathlib.Path(HOOK), pathlib.Path(BENCH)):
            if not path.is_file():
                raise CheckError(f"{path} not found")

        # Read the record and the number of chains that the flow asks for
        print(f"scan_check: reading the stitching record {args.record}")
        lengths, lockups = read_record(args.record)
        match = re.search(r"^export SCAN_CHAINS\s*=\s*(\d+)\s*$", args.config.read_text(), re.M)
        if not match:
            raise CheckError(f"{args.config} sets no SCAN_CHAINS")
        if int(match.group(1)) != len(lengths):
            raise CheckError(f"record has {len(lengths)} chains, {args.config} asks for {match.group(1)}")
        print(f"scan_check: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {lockups} lockup latches")

        # Hold every chain to the mean length plus one flop, so that one shift length loads them all
        mean = sum(lengths) / len(lengths)
        longest = max(range(len(lengths)), key=lambda chain: (lengths[chain], -chain))
        balance = (f"longest chain {longest} holds {lengths[longest]} flops, the mean is {mean:.2f}, "
                   f"at most {mean + 1:.2f}")
        if lengths[longest] > mean + 1:
            faults.append(f"balance: {balance}")
            print(f"scan_check: balance FAIL {balance}")
        else:
            print(f"scan_check: balance PASS {balance}")

        # Trace the chains in the netlist
        print(f"scan_check: reading {args.netlist}")
        netlist = Netlist(args.netlist.read_text())
        print(f"scan_check: {len(netlist.instances)} instances")
        if args.mutate:
            orders = [trace_chain(netlist, chain)[0] for chain in range(len(lengths))]
            netlist_path = out / "rxbf_mutated.v"
            mutate(netlist, args.mutate, orders, netlist_path)
            netlist = Netlist(netlist_path.read_text())
        else:
            netlist_path = args.netlist

        inverts = []
        traced_lockups = 0
        chain_of = {}
        table = []
        with open(out / "chain_order.txt", "w") as order_file:
            for chain, length in enumerate(lengths):
                try:
                    flops, latches, inverters = trace_chain(netlist, chain)
                except CheckError as error:
                    faults.append(f"trace: {error}")
                    print(f"scan_check: chain {chain} trace FAIL: {error}")
                    inverts.append(length % 2)
                    continue
                traced_lockups += latches
                chain_of.update((flop, chain) for flop in flops)
                table.append((chain, len(flops), latches, inverters, (len(flops) + inverters) % 2))
                order_file.write(f"chain {chain}: {' '.join(flops)}\n")
                print(f"scan_check: chain {chain} traced: {len(flops)} flops, {latches} lockup latches, "
                      f"{inverters} inverters, record {length}")
                if len(flops) != length:
                    faults.append(f"trace: chain {chain} holds {len(flops)} flops, record {length}")
                inverts.append((length + inverters) % 2)
        if not faults and traced_lockups != lockups:
            faults.append(f"trace: {traced_lockups} lockup latches, record {lockups}")

        # Report spare flops taken into use on the chains
        scan_flops = {name: master for name, (master, pins) in netlist.instances.items() if master.startswith("SDF")}
        print(f"scan_check: {len(scan_flops)} scan flops in the netlist, {len(chain_of)} on the traced chains")
        used = sorted(name for name in chain_of if name.startswith(SPARE_PREFIX))
        if used:
            print(f"scan_check: used spare flops on the chains: {len(used)} ("
                  + ", ".join(f"{name} on chain {chain_of[name]}" for name in used) + ")")

        # Unused spare flops stay off the chains, with every input on their cluster's tie-low cell
        ties = {pins.get("L") for name, (master, pins) in netlist.instances.items()
                if master.startswith("TIELO") and name.startswith(SPARE_PREFIX)}
        off_chains = set(scan_flops) - set(chain_of)
        spares = {name for name in off_chains if name.startswith(SPARE_PREFIX)}
        unused = {name for name in spares if unused_spare(netlist, name, ties)}
        if spares:
            masters = Counter(scan_flops[name] for name in spares)
            print(f"scan_check: spare flops outside the chains: {len(spares)} ("
                  + ", ".join(f"{master} {count}" for master, count in sorted(masters.items()))
                  + f"), {len(unused)} of them unused")
            print(f"scan_check: {len(unused)} unused spare flops stay outside the chains")

        # Every other scan flop must sit on a chain, which is known only once every chain traced
        if len(table) == len(lengths):
            plain = sorted(off_chains - spares)
            busy = sorted(spares - unused)
            strays = []
            if plain:
                strays.append(f"{len(plain)} scan flops that are not spares ({', '.join(plain[:5])})")
            if busy:
                strays.append(f"{len(busy)} spare flops in use ({', '.join(busy[:5])})")
            if strays:
                text = "; ".join(strays)
                faults.append(f"off_chain: outside the chains: {text}")
                print(f"scan_check: off_chain FAIL outside the chains: {text}")
            elif unused:
                print(f"scan_check: off_chain PASS no scan flop outside the chains but {len(unused)} unused spares")
            else:
                print("scan_check: off_chain PASS every scan flop sits on a chain")

        # Print the chains for the record, with the reference's lengths when given
        before = None
        if args.reference_record:
            before, _ = read_record(args.reference_record)
            if len(before) != len(lengths):
                raise CheckError(f"reference record has {len(before)} chains, not {len(lengths)}")
            print(f"scan_check: reference record {args.reference_record}")
        print("scan_check: chain  flops  lockup latches  inverters  scan_out" + ("      reference" if before else ""))
        for chain, flops, latches, inverters, inverted in table:
            change = ""
            if before:
                change = f"  {before[chain]:5d} flops"
                if flops != before[chain]:
                    change += f", {flops - before[chain]:+d}"
            print(f"scan_check: {chain:5d}  {flops:5d}  {latches:14d}  {inverters:9d}  "
                  f"{'inverted' if inverted else 'not inverted':12s}{change}")
        if before:
            changed = [chain for chain, flops, *_ in table if flops != before[chain]]
            odd = [chain for chain, flops, *_ in table if (flops - before[chain]) % 2]
            print(f"scan_check: chains whose length differs from the reference {len(changed)} "
                  f"({', '.join(map(str, changed)) or 'none'}), {len(odd)} of them by an odd count of flops")

        # Shift through every chain
        package = out / "scan_chains_pkg.sv"
        write_package(package, lengths, inverts)
        file_list = out / "files.f"
        models = sorted(str(path) for path in pathlib.Path("models").glob("*.v"))
        file_list.write_text("\n".join([str(args.cells), *models, str(netlist_path), str(package), BENCH]) + "\n")
        log_path = out / "sim.log"
        print(f"scan_check: shifting through {len(lengths)} chains, log in {log_path}")
        start = time.time()
        with open(log_path, "w") as log:
            process = subprocess.Popen([HOOK, str(file_list), "scan_tb"], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True,
                                       env={"SIM_TIMEOUT": "600", **os.environ, "SIM_GATES": "1"})
            for line in process.stdout:
                log.write(line)
                if re.match(r"(scan|fourstate_sim):|ERROR|FATAL", line):
                    print(line, end="", flush=True)
            status = process.wait()
        print(f"scan_check: simulation took {time.time() - start:.0f} s")

        # Pass only on a clean exit that names every chain as passed
        log_text = log_path.read_text()
        verdicts = re.findall(r"^SCAN (PASS|FAIL)$", log_text, re.M)
        passed = set(int(chain) for chain in re.findall(r"^scan: chain (\d+) PASS", log_text, re.M))
        if status != 0:
            faults.append(f"simulation: exit status {status}")
        if verdicts[-1:] != ["PASS"]:
            faults.append(f"simulation: verdict {verdicts[-1] if verdicts else 'missing'}")
        for chain in range(len(lengths)):
            if chain not in passed:
                faults.append(f"simulation: chain {chain} did not pass")
    except CheckError as error:
        faults.append(str(error))
    except (OSError, UnicodeDecodeError) as error:
        faults.append(f"{type(error).__name__}: {error}")

    for fault in faults:
        print(f"scan_check: {fault}")
    print(f"scan_check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
