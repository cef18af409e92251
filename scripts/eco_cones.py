#!/usr/bin/env python3
# Functional ECO patch from a resynthesized netlist

import argparse
import fnmatch
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

PREFIX = "eco_"
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


# Read each cell's output functions from Liberty
def liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
                functions[cell][pin] = (names, eval(f"lambda {', '.join(names)}: {expression}"))
    return functions


# Give a net the same random patterns in both netlists
def patterns(key):
    return random.Random(hashlib.sha256(key.encode()).digest()).getrandbits(PATTERNS)


# Simulate the combinational gates on random register and port values
def simulate(netlist, functions):
    value = {}
    for port, kind in netlist.ports.items():
        if kind == "input":
            value[port] = 0 if port == "scan_en" else patterns("port " + port)
    waiting = {}
    ready = []
    users = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        outputs = [pin for pin in pins if netlist.directions[cell].get(pin) == "OUTPUT"]
        if not outputs:
            continue
        if is_register(cell):
            for pin in outputs:
                value[pins[pin]] = patterns(f"register {name} {pin}")
            continue
        if cell.startswith("TIEHI"):
            value[pins["H"]] = MASK
            continue
        if cell.startswith("TIELO"):
            value[pins["L"]] = 0
            continue
        inputs = [net for _, net in netlist.inputs(name)]
        waiting[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
    known = list(value)
    for net in known:
        for name in users.get(net, []):
            waiting[name] -= 1
    ready = [name for name, count in waiting.items() if count == 0]
    while ready:
        name = ready.pop()
        cell, pins = netlist.instances[name]
        for pin, (names, function) in functions[cell].items():
            if pin not in pins:
                continue
            net = pins[pin]
            value[net] = function(*(value[pins[argument]] for argument in names)) & MASK
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    return value


# Read the cells' pin directions
def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


# Read a flat structural netlist: instances with named pins, and the ports
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header_end = text.index(");")
    instances = {}
    ports = {}
    for statement in text[header_end + 2:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            for name in (part.strip() for part in declaration.group(5).split(",")):
                if kind not in ("input", "output"):
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                else:
                    ports[name] = kind
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            sys.exit(f"eco_cones: FAIL, unparsed statement in {path}: {statement[:100]}")
        cell, name, connections = instance.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            net = pin.group(2).strip()
            pins[pin.group(1)] = net[1:].strip() if net.startswith("\\") else net
        instances[name[1:] if name.startswith("\\") else name] = (cell, pins)
    return instances, ports


def is_register(cell):
    return "DFF" in cell or cell.startswith(("SDF", "ICG", "DHL", "DLL"))


class Netlist:
    def __init__(self, path, directions):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.driver = {}
        self.loads = defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                sys.exit(f"eco_cones: FAIL, cell {cell} of {name} is in no LEF")
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                elif direction == "INPUT":
                    self.loads[net].append((name, pin))

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [(pin, net) for pin, net in pins.items() if self.directions[cell].get(pin) == "INPUT"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    new = Netlist(args.new, directions)
    layout = Netlist(args.db, directions)
    print(f"eco_cones: {len(new.instances)} cells resynthesized, {len(layout.instances)} in the layout")

    # Find the listed registers in both netlists
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    registers = sorted(name for name, (cell, _) in new.instances.items()
                       if is_register(cell) and any(fnmatch.fnmatchcase(name, p) for p in patterns))
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"eco_cones: FAIL, no register of the new netlist matches {pattern}")
    for name in registers:
        if name not in layout.instances or not is_register(layout.instances[name][0]):
            sys.exit(f"eco_cones: FAIL, register {name} is not in the layout")
    print(f"eco_cones: {len(registers)} registers get new cones")

    # Find the layout's nets that the new cones can reuse, by their values on random patterns
    # A net whose patterns are nearly constant is never reused, since such patterns tell little apart. The
    # equivalence checks of the result prove every reuse.
    functions = liberty_functions(args.liberty)
    new_value = simulate(new, functions)
    layout_value = simulate(layout, functions)
    replaced = {layout.instances[name][1]["D"] for name in registers}
    reusable = {}
    for net, bits in layout_value.items():
        source = layout.driver.get(net)
        if source is None or source[0] == "port" or is_register(layout.instances[source[0]][0]):
            continue
        if min(bin(bits).count("1"), PATTERNS - bin(bits).count("1")) < 64:
            continue
        reusable.setdefault(bits, net)
    print(f"eco_cones: {len(reusable)} layout nets can be reused")

    # Collect each cone back to registers and input ports
    cone = set()
    boundary = set()
    reused = {}
    stop = {new.instances[name][1]["D"] for name in registers}
    stack = [new.instances[name][1]["D"] for name in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"eco_cones: FAIL, net {net} of a cone has no driver")
        if source[0] == "port" or is_register(new.instances[source[0]][0]):
            boundary.add(net)
            continue
        if net in new_value and new_value[net] in reusable and net not in stop:
            reused[net] = reusable[new_value[net]]
            continue
        cone.add(source[0])
        stack.extend(net for _, net in new.inputs(source[0]))

    # Map each boundary net to the layout's net
    # A register output keeps its register's name. An input port is taken after its port buffer, since sign-off
    # wants a buffer on every port.
    mapped = {}
    for net in sorted(boundary):
        source = new.driver[net]
        if source[0] == "port":
            loads = layout.loads.get(net, [])
            buffers = [name for name, _ in loads if layout.instances[name][0].startswith("BUF")]
            if len(loads) == 1 and buffers:
                mapped[net] = layout.instances[buffers[0]][1]["Y"]
            else:
                mapped[net] = net
        else:
            name, pin = source
            if name not in layout.instances:
                sys.exit(f"eco_cones: FAIL, boundary register {name} is not in the layout")
            mapped[net] = layout.instances[name][1].get(pin)
            if mapped[net] is None:
                sys.exit(f"eco_cones: FAIL, {name}/{pin} is not connected in the layout")

    mapped.update(reused)

    # Sweep the layout gates that feed only the replaced data pins
    load_count = {net: len(loads) for net, loads in layout.loads.items()}
    for name in cone:
        for _, net in new.inputs(name):
            if net in mapped:
                load_count[mapped[net]] = load_count.get(mapped[net], 0) + 1
    for name in registers:
        net = new.instances[name][1]["D"]
        if net in mapped:
            load_count[mapped[net]] = load_count.get(mapped[net], 0) + 1
    output_ports = {port for port, kind in layout.ports.items() if kind == "output"}
    removed = []
    stack = []
    for name in registers:
        net = layout.instances[name][1]["D"]
        load_count[net] -= 1
        stack.append(net)
    freed_nets = set()
    while stack:
        net = stack.pop()
        if load_count.get(net, 0) > 0 or net in output_ports or net in freed_nets:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] == "port" or is_register(layout.instances[source[0]][0]):
            continue
        freed_nets.add(net)
        removed.append(source[0])
        for _, input_net in layout.inputs(source[0]):
            load_count[input_net] -= 1
            stack.append(input_net)
    removed = sorted(set(removed))

    # Write the edits
    tcl = open(args.tcl, "w")
    tcl.write("# Generated by scripts/eco_cones.py: do not edit\n\n")
    tcl.write("set eco_block [ord::get_db_block]\nset eco_db [ord::get_db]\nset eco_added {}\n\n")
    tcl.write("# Disconnect the data pins of the changed registers\n")
    for name in registers:
        tcl.write(f"[[$eco_block findInst {{{name}}}] findITerm D] disconnect\n")
    tcl.write("\n# Remove the gates that fed only those pins\n")
    for name in removed:
        tcl.write(f"odb::dbInst_destroy [$eco_block findInst {{{name}}}]\n")
    tcl.write("\n# Remove the nets left without pins\n")
    for net in sorted(freed_nets):
        tcl.write(f"set eco_net [$eco_block findNet {{{net}}}]\n")
        tcl.write("if {$eco_net ne \"NULL\" && [llength [$eco_net getITerms]] == 0 && [llength [$eco_net getBTerms]] == 0} "
                  "{ odb::dbNet_destroy $eco_net }\n")

    # Nets of the copied cone: a boundary keeps the layout's net, every other gets a new one
    def layout_net(net):
        return mapped[net] if net in mapped else PREFIX + net

    new_nets = sorted({net for name in cone for net in new.instances[name][1].values()} - set(mapped))
    tcl.write("\n# Create the cone's nets\n")
    for net in new_nets:
        tcl.write(f"odb::dbNet_create $eco_block {{{PREFIX + net}}}\n")
    tcl.write("\n# Create the cone's gates and connect them\n")
    for name in sorted(cone):
        cell, pins = new.instances[name]
        tcl.write(f"set eco_inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell}] {{{PREFIX + name}}}]\n")
        tcl.write("lappend eco_added $eco_inst\n")
        for pin, net in pins.items():
            tcl.write(f"[$eco_inst findITerm {pin}] connect [$eco_block findNet {{{layout_net(net)}}}]\n")
    tcl.write("\n# Connect the data pins to the new cones\n")
    for name in registers:
        net = new.instances[name][1]["D"]
        tcl.write(f"[[$eco_block findInst {{{name}}}] findITerm D] connect [$eco_block findNet {{{layout_net(net)}}}]\n")
    tcl.close()

    # Report the change
    cells = defaultdict(int)
    for name in cone:
        cells[re.sub(r"_ASAP7.*", "", new.instances[name][0])] += 1
    with open(args.report, "w") as report:
        report.write("# Generated by scripts/eco_cones.py\n")
        report.write(f"registers {len(registers)}\ncells_added {len(cone)}\ncells_removed {len(removed)}\n")
        report.write(f"boundary_nets {len(boundary)}\nreused_nets {len(reused)}\nnew_nets {len(new_nets)}\n")
        report.write("added " + " ".join(f"{cell}:{count}" for cell, count in sorted(cells.items())) + "\n")
        for name in registers:
            report.write(f"register {name}\n")
        for name in removed:
            report.write(f"removed {name} {layout.instances[name][0]}\n")
    print(f"eco_cones: {len(cone)} gates copied, {len(removed)} swept, {len(boundary)} boundary nets, "
          f"{len(reused)} nets reused")


if __name__ == "__main__":
    main()
