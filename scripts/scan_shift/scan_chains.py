#!/usr/bin/env python3
"""Scan chain tracer for a flat gate-level netlist."""

import argparse
import json
import re
import sys
import time

CORE_CHAINS = 16
FABRIC_CHAIN = 16
CHAIN_CLOCKS = {chain: "clk" for chain in range(CORE_CHAINS)}
CHAIN_CLOCKS[FABRIC_CHAIN] = "hclk"

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Deepest buffer tree searched between two scan cells
SEARCH_DEPTH = 32


def fail(message):
    print(f"scan chains: FAIL: {message}")
    sys.exit(1)


def progress(message):
    print(f"scan chains: {message}", flush=True)


def net_name(tokens):
    """Join the tokens of a connection into one net name, without escapes."""
    parts = []
    for token in tokens:
        if token.startswith("\\"):
            token = token[1:]
        parts.append(token)
    return "".join(parts)


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}
        self.read(path, top)

    def read(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        count = len(tokens)

        # Find the top module
        while position < count:
            if tokens[position] == "module" and net_name([tokens[position + 1]]) == top:
                break
            position += 1
        if position >= count:
            fail(f"no module {top} in {path}")
        while tokens[position] != ";":
            position += 1
        position += 1

        # Walk the statements of the body
        while position < count and tokens[position] != "endmodule":
            word = tokens[position]
            end = position
            while tokens[end] != ";":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                self.declare_ports(word, statement[1:])
            elif word == "assign":
                split = statement.index("=")
                self.add_cell(f"assign {net_name(statement[1:split])}", "assign",
                              {"A": net_name(statement[split + 1:]), "Y": net_name(statement[1:split])})
            elif word in ("wire", "tri", "supply0", "supply1"):
                continue
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, words):
        width = None
        names = []
        index = 0
        while index < len(words):
            if words[index] == "[":
                msb = int(words[index + 1])
                lsb = int(words[index + 3])
                width = (msb, lsb)
                index += 5
                continue
            if words[index] != ",":
                names.append(net_name([words[index]]))
            index += 1
        for name in names:
            if width is None:
                self.ports[name] = direction
            else:
                low, high = min(width), max(width)
                for bit in range(low, high + 1):
                    self.ports[f"{name}[{bit}]"] = direction

    def add_instance(self, statement):
        master = net_name([statement[0]])
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        name = net_name([statement[index]])
        pins = {}
        index += 2
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 3
                index += 2
                while True:
                    if statement[index] == "(":
                        depth += 1
                    elif statement[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                if index > start:
                    pins[pin] = net_name(statement[start:index])
            index += 1
        self.add_cell(name, master, pins)

    def add_cell(self, name, master, pins):
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "GCLK", "Q", "H", "L", "CON", "SN"):
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_pass(self, master):
        return master == "assign" or BUFFER.match(master) or INVERTER.match(master)

    def inverts(self, master):
        return bool(INVERTER.match(master))

    def next_scan_cells(self, net):
        """Scan inputs and ports reached from a net through buffers and inverters, with their inversions."""
        found = []
        visited = set()
        frontier = [(net, 0)]
        for depth in range(SEARCH_DEPTH + 1):
            following = []
            for current, inversions in frontier:
                if current in visited:
                    continue
                visited.add(current)
                if current.startswith("scan_out[") and self.ports.get(current) == "output":
                    found.append(("port", current, inversions))
                for cell, pin in self.loads.get(current, []):
                    master, pins = self.cells[cell]
                    if pin == "SI" and SCAN_FLOP.match(master):
                        found.append(("flop", cell, inversions))
                    elif pin == "A" and self.is_pass(master) and "Y" in pins:
                        following.append((pins["Y"], inversions + self.inverts(master)))
            frontier = following
        return found

    def clock_root(self, net):
        """Top-level port behind a clock pin, through the tree's buffers, inverters and gates."""
        for _ in range(256):
            if self.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            master, pins = self.cells[driver[0]]
            if self.is_pass(master):
                net = pins.get("A")
            elif CLOCK_GATE.match(master) and driver[1] == "GCLK":
                net = pins.get("CLK")
            else:
                return None
        return None


def trace(netlist, chains):
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    progress(f"{len(flops)} scan flops")
    owner = {}
    results = []
    errors = []
    for chain in range(chains):
        in_port = f"scan_in[{chain}]"
        out_port = f"scan_out[{chain}]"
        if netlist.ports.get(in_port) != "input" or netlist.ports.get(out_port) != "output":
            errors.append(f"chain {chain}: no port {in_port} or {out_port}")
            continue
        net = in_port
        inversions = 0
        members = []
        clocks = set()
        ended = False
        while True:
            reached = netlist.next_scan_cells(net)
            if not reached:
                where = members[-1] if members else in_port
                errors.append(f"chain {chain}: broken after {len(members)} flops, at {where}")
                break
            if len(reached) > 1:
                names = ", ".join(item[1] for item in reached[:4])
                errors.append(f"chain {chain}: forks after {len(members)} flops into {names}")
                break
            kind, name, path_inversions = reached[0]
            inversions += path_inversions
            if kind == "port":
                if name != out_port:
                    errors.append(f"chain {chain}: ends on {name}, not on {out_port}")
                else:
                    ended = True
                break
            if name in owner:
                errors.append(f"chain {chain}: reaches {name} of chain {owner[name]} after {len(members)} flops")
                break
            owner[name] = chain
            members.append(name)
            pins = netlist.cells[name][1]
            clocks.add(netlist.clock_root(pins.get("CLK", "")))
            inversions += 1
            net = pins.get("QN")
            if net is None:
                errors.append(f"chain {chain}: {name} drives nothing")
                break
        if not ended:
            continue
        clock = next(iter(clocks)) if len(clocks) == 1 else None
        if clock != CHAIN_CLOCKS.get(chain):
            seen = ", ".join(sorted(str(item) for item in clocks))
            errors.append(f"chain {chain}: clocked from {seen}, not only from {CHAIN_CLOCKS.get(chain)}")
        results.append({"chain": chain, "length": len(members), "inverting": inversions % 2,
                        "clock": clock, "members": members})
        progress(f"chain {chain}: {len(members)} flops on {clock}, {'inverting' if inversions % 2 else 'non-inverting'}")

    # Every scan flop sits on exactly one chain
    unchained = sorted(flops - set(owner))
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")

    # The core chains share their flops evenly, so they differ by one flop at most
    core = [item["length"] for item in results if item["chain"] < CORE_CHAINS]
    if len(core) == CORE_CHAINS:
        total = sum(core)
        shortest = total // CORE_CHAINS
        longest = -(-total // CORE_CHAINS)
        for item in results:
            if item["chain"] < CORE_CHAINS and not shortest <= item["length"] <= longest:
                errors.append(f"chain {item['chain']}: {item['length']} flops, outside {shortest} to {longest}")
    return results, errors


def write_include(results, path):
    chains = len(results)
    lengths = ", ".join(str(item["length"]) for item in results)
    inverting = ", ".join(f"1'b{item['inverting']}" for item in results)
    with open(path, "w") as handle:
        handle.write("// Scan chains traced from the netlist\n\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LONGEST = {max(item['length'] for item in results)};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTING [CHAINS] = '{{{inverting}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lpu")
    parser.add_argument("--chains", type=int, default=CORE_CHAINS + 1)
    parser.add_argument("--include", help="write the chain table for the testbench here")
    parser.add_argument("--json", help="write the chain table as JSON here")
    arguments = parser.parse_args()

    start = time.time()
    progress(f"reading {arguments.netlist}")
    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except OSError as error:
        fail(str(error))
    progress(f"{len(netlist.cells)} cells read in {time.time() - start:.1f} s")

    results, errors = trace(netlist, arguments.chains)
    for error in errors:
        print(f"scan chains: error: {error}")
    if errors:
        fail(f"{len(errors)} chain errors")

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(results, handle)
    if arguments.include:
        write_include(results, arguments.include)
    lengths = [item["length"] for item in results]
    progress(f"{len(results)} chains, {sum(lengths)} flops, longest {max(lengths)}, traced in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
