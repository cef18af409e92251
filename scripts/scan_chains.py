#!/usr/bin/env python3
"""Scan chains of a netlist"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.width = {}
        self.direction = {}
        self.instances = []
        self.aliases = {}


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def bit_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        tokens = [(match.group(), match.span()) for match in TOKEN.finditer(text)
                  if not match.group().startswith(("//", "/*"))]
        parse(tokens, modules, path)
    return modules


def parse(tokens, modules, path):
    position = 0
    module = None

    def expression(start):
        # Read a net, a bit, a range, a constant or a concatenation
        word = tokens[start][0]
        if word == "{":
            parts = []
            index = start + 1
            while tokens[index][0] != "}":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                part, index = expression(index)
                parts.append(part)
            return ("concat", parts), index + 1
        if re.match(r"\d+'", word):
            return ("const", word), start + 1
        if start + 1 < len(tokens) and tokens[start + 1][0] == "[":
            if tokens[start + 3][0] == ":":
                return ("range", bit_name(word), int(tokens[start + 2][0]), int(tokens[start + 4][0])), start + 6
            return ("net", f"{bit_name(word)}[{tokens[start + 2][0]}]"), start + 4
        return ("net", bit_name(word)), start + 1

    while position < len(tokens):
        word = tokens[position][0]
        if word == "module":
            module = Module(tokens[position + 1][0])
            modules[module.name] = module
            position += 2
            while tokens[position][0] != ";":
                if re.match(r"\\?[A-Za-z_]", tokens[position][0]):
                    module.ports.append(bit_name(tokens[position][0]))
                position += 1
            position += 1
        elif word == "endmodule":
            module = None
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            position += 1
            width = 1
            if tokens[position][0] == "[":
                width = abs(int(tokens[position + 1][0]) - int(tokens[position + 3][0])) + 1
                position += 5
            while tokens[position][0] != ";":
                if tokens[position][0] != ",":
                    name = bit_name(tokens[position][0])
                    module.width[name] = width
                    if word != "wire":
                        module.direction[name] = word
                position += 1
            position += 1
        elif word == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            module.aliases[left[1]] = right
            position += 1
        elif module is not None and re.match(r"[A-Za-z_]", word):
            instance = Instance(word, bit_name(tokens[position + 1][0]))
            position += 2
            if tokens[position][0] == "#":
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position][0], 0)
                    position += 1
                    if depth == 0 and tokens[position - 1][0] == ")":
                        break
            position += 1
            while tokens[position][0] != ")":
                if tokens[position][0] == ",":
                    position += 1
                    continue
                pin = bit_name(tokens[position + 1][0])
                start = tokens[position + 3][1][0]
                if tokens[position + 3][0] == ")":
                    instance.pins[pin] = None
                    position += 4
                    continue
                value, position = expression(position + 3)
                instance.pins[pin] = value
                instance.spans[pin] = (start, tokens[position - 1][1][1])
                position += 1
            module.instances.append(instance)
            position += 2
        else:
            raise SystemExit(f"scan_chains: {path}: cannot read '{word}' near token {position}")


def bits(module, value, width=None):
    # List the bits of a connection, most significant first
    if value is None:
        return [None] * (width or 1)
    kind = value[0]
    if kind == "concat":
        return [bit for part in value[1] for bit in bits(module, part)]
    if kind == "const":
        return [("const", value[1])] * (width or 1)
    if kind == "range":
        step = -1 if value[2] >= value[3] else 1
        return [f"{value[1]}[{index}]" for index in range(value[2], value[3] + step, step)]
    name = value[1]
    size = module.width.get(name, 1)
    if size > 1 and not name.endswith("]"):
        return [f"{name}[{index}]" for index in range(size - 1, -1, -1)]
    return [name]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.memo = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            child = self.modules.get(instance.master)
            for pin, value in instance.pins.items():
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    for index, bit in enumerate(bits(module, value, child.width.get(pin, 1))):
                        size = child.width.get(pin, 1)
                        port_bit = f"{pin}[{size - 1 - index}]" if size > 1 else pin
                        drivers[bit] = (instance, port_bit)
                elif pin in OUTPUT_PINS and value is not None:
                    drivers[bits(module, value)[0]] = (instance, pin)
        self.drivers[module.name] = drivers
        return drivers

    def resolve(self, module, net):
        while net in module.aliases:
            net = bits(module, module.aliases[net])[0]
        return net

    def trace(self, module, port):
        """Follow a scan output back to the input port that feeds it"""
        key = (module.name, port)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        seen = set()
        net = self.resolve(module, port)
        while True:
            if net is None:
                raise ChainError(f"{module.name}: the chain to {port} meets an open pin")
            if isinstance(net, tuple):
                raise ChainError(f"{module.name}: the chain to {port} meets the constant {net[1]}")
            if net in seen:
                raise ChainError(f"{module.name}: the chain to {port} loops at {net}")
            seen.add(net)
            base = net.split("[")[0]
            if module.direction.get(base) == "input" or module.direction.get(net) == "input":
                break
            if net not in drivers:
                raise ChainError(f"{module.name}: net {net} on the chain to {port} has no driver")
            instance, pin = drivers[net]
            child = self.modules.get(instance.master)
            if child is not None:
                source, inner, inner_inversions = self.trace(child, pin)
                flops.extend(f"{instance.name}/{flop}" for flop in inner)
                inversions += inner_inversions
                name, _, index = source.partition("[")
                size = child.width.get(name, 1)
                connection = bits(module, instance.pins.get(name), size)
                net = connection[size - 1 - int(index.rstrip("]"))] if index else connection[0]
            elif instance.master.startswith("SDFH"):
                flops.append(instance.name)
                inversions += 1
                net = bits(module, instance.pins.get("SI"))[0]
            elif re.match(r"(BUF|HB)", instance.master):
                net = bits(module, instance.pins.get("A"))[0]
            elif re.match(r"(INV|CKINVDC)", instance.master):
                inversions += 1
                net = bits(module, instance.pins.get("A"))[0]
            else:
                raise ChainError(f"{module.name}: {instance.master} {instance.name} drives the chain to {port}")
            net = self.resolve(module, net)
        flops.reverse()
        self.memo[key] = (net, flops, inversions)
        return self.memo[key]


class ChainError(Exception):
    pass


def scan_flops(modules, module, prefix=""):
    names = []
    for instance in module.instances:
        if instance.master.startswith("SDFH"):
            names.append(prefix + instance.name)
        elif instance.master in modules:
            names.extend(scan_flops(modules, modules[instance.master], f"{prefix}{instance.name}/"))
    return names


def chains_of(modules, top, count):
    tracer = Tracer(modules)
    module = modules[top]
    chains = []
    faults = []
    for chain in range(count):
        try:
            source, flops, inversions = tracer.trace(module, f"scan_out[{chain}]")
        except ChainError as error:
            faults.append(f"chain {chain}: {error}")
            chains.append(None)
            continue
        if source != f"scan_in[{chain}]":
            faults.append(f"chain {chain}: scan_out[{chain}] is fed from {source}")
        chains.append((flops, inversions))
    return chains, faults


def mutate(modules, top, chains, case, output_path, netlist_path):
    # Apply a case's edits to the netlist text, from the end of the file backwards
    module = modules[top]
    by_name = {instance.name: instance for instance in module.instances}
    edits = []
    for line in open(case):
        words = line.split("#")[0].split()
        if not words:
            continue
        picked = []
        for word in words[1:]:
            chain, position = (int(part) for part in word.split(":"))
            picked.append(by_name[chains[chain][0][position]])
        if words[0] == "swap_si":
            first, second = picked
            first_text = netlist_text(netlist_path, first.spans["SI"])
            second_text = netlist_text(netlist_path, second.spans["SI"])
            edits += [(first.spans["SI"], second_text), (second.spans["SI"], first_text)]
        elif words[0] in ("tie_se", "cut_si"):
            pin = "SE" if words[0] == "tie_se" else "SI"
            edits.append((picked[0].spans[pin], "1'b0"))
        else:
            raise SystemExit(f"scan_chains: {case}: unknown edit {words[0]}")
        print(f"scan_chains: {words[0]} on {', '.join(instance.name for instance in picked)}")
    text = open(netlist_path).read()
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(output_path, "w") as output:
        output.write(f"// Generated by scripts/scan_chains.py from {netlist_path} with {case}\n")
        output.write(text)


def netlist_text(path, span):
    return open(path).read()[span[0]:span[1]]


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a netlist")
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="write the chain lengths and inversions as plusargs")
    parser.add_argument("--mutate", help="case file of edits to make")
    parser.add_argument("--output", help="netlist written with the edits")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlists)
    if arguments.top not in modules:
        raise SystemExit(f"scan_chains: no module {arguments.top}")
    flops = scan_flops(modules, modules[arguments.top])
    print(f"scan_chains: {arguments.top} has {len(flops)} scan flops")

    chains, faults = chains_of(modules, arguments.top, arguments.chains)
    if arguments.mutate:
        if faults:
            raise SystemExit("scan_chains: " + "; ".join(faults))
        mutate(modules, arguments.top, chains, arguments.mutate, arguments.output, arguments.netlists[0])
        return 0

    # Report every chain and every flop left off
    on_chains = set()
    for chain, entry in enumerate(chains):
        if entry is None:
            continue
        members, inversions = entry
        on_chains.update(members)
        print(f"chain {chain}: {len(members)} flops, {inversions} inversions, "
              f"{'inverting' if inversions % 2 else 'not inverting'}")
    left_off = [flop for flop in flops if flop not in on_chains]
    if left_off:
        faults.append(f"{len(left_off)} scan flops are on no chain, {left_off[0]} among them")
    if len(on_chains) != sum(len(entry[0]) for entry in chains if entry):
        faults.append("a flop is on more than one chain")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"scan_chains: {len(faults)} faults")
        return 1

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            words = [f"+chains={arguments.chains}"]
            for chain, (members, inversions) in enumerate(chains):
                words += [f"+length{chain}={len(members)}", f"+invert{chain}={inversions % 2}"]
            output.write(" ".join(words) + "\n")
    print(f"scan_chains: {arguments.chains} chains hold all {len(flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
