#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py  Changed register cones between two synthesized netlists
# ------------------------------------------------------------------

import argparse
import gzip
import os
import random
import re
import sys
from collections import Counter

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(")


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if SEQUENTIAL.match(line):
                    cell.sequential = True
                    continue
                match = DIRECTION.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = FUNCTION.match(line)
                if match and pin is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
    return cells


# Liberty expressions: ! and ' invert, * & and juxtaposition are AND,
# + | are OR, ^ is XOR
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def compile_function(text):
    tokens = []
    for name, constant, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            node = ("not", primary())
        elif kind == "op" and value == "(":
            node = expression()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{text}'")
        elif kind == "name":
            node = ("pin", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise ValueError(f"unexpected '{value}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def expression():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"trailing text in '{text}'")
    return tree


def evaluate(tree, values, mask=MASK):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left = evaluate(tree[1], values, mask)
    right = evaluate(tree[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;",
                       re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
CONSTANTS = ("1'b0", "1'b1")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.MULTILINE)


class Netlist:
    def __init__(self, path, cells):
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        with open(path) as handle:
            text = handle.read()
        if re.search(r"^\s*assign\b", text, re.MULTILINE):
            fail(f"{path} holds assign statements, which this script does not follow")
        self.path = path
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in DECLARATION.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.input_set = set(self.inputs)
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for cell_name, name, body in STATEMENT.findall(text):
            if cell_name in ("module", "input", "output", "wire"):
                continue
            name = name.strip()
            if cell_name not in cells:
                fail(f"{path}: cell {cell_name} of {name} is in no Liberty file read")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    # Buses are joined most significant bit first
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net
            for net in pins.values():
                if net == "" or ("'" in net and net not in CONSTANTS):
                    fail(f"{path}: {name} has a connection '{net}' that this script does not follow")
            self.instances[name] = (cell_name, pins)
            cell = cells[cell_name]
            for pin, net in pins.items():
                if net in CONSTANTS:
                    continue
                if pin.split("[")[0] in cell.outputs:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            fail(f"no cells read from {path}")


def register_name(instance):
    return instance.split("$")[0]


def kind_of(cell):
    if cell.sequential and "CLK" in cell.inputs and "D" in cell.inputs and "ENA" not in cell.inputs:
        return "register"
    if cell.sequential or not all(cell.outputs.values()):
        return "boundary"
    return "logic"


# ------------------------------------------------------------------
# Random simulation
# ------------------------------------------------------------------

def random_word(key):
    return random.Random(key).getrandbits(WIDTH)


class Simulation:
    """Values of every net from values at the cone boundary: register
    outputs by register name, input ports by bit, and the outputs of macros
    and clock gates by instance and pin. Random by default, or as a source
    gives them for each boundary name."""

    def __init__(self, netlist, cells, trees, source=random_word, mask=MASK):
        self.netlist = netlist
        self.cells = cells
        self.trees = trees
        self.source = source
        self.mask = mask
        self.values = {"1'b0": 0, "1'b1": mask}

    def boundary(self, net):
        """Boundary name of a net and whether it is inverted, or None for
        a net that logic drives"""
        if net in self.netlist.input_set:
            return f"port {net}", False
        driver = self.netlist.driver.get(net)
        if driver is None:
            fail(f"{self.netlist.path}: net {net} has no driver")
        instance, pin = driver
        kind = kind_of(self.cells[self.netlist.instances[instance][0]])
        if kind == "register":
            return f"register {register_name(instance)}", pin != "Q"
        if kind == "boundary":
            return f"pin {instance}/{pin}", False
        return None

    def support(self, net):
        names = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current in ("1'b0", "1'b1"):
                continue
            seen.add(current)
            found = self.boundary(current)
            if found is not None:
                names.add(found[0])
                continue
            cell_name, pins = self.netlist.instances[self.netlist.driver[current][0]]
            stack.extend(pins[pin] for pin in self.cells[cell_name].inputs)
        return names

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            found = self.boundary(current)
            if found is not None:
                word = self.source(found[0])
                self.values[current] = ~word & self.mask if found[1] else word
                stack.pop()
                continue
            instance, _ = self.netlist.driver[current]
            cell_name, pins = self.netlist.instances[instance]
            cell = self.cells[cell_name]
            missing = [pins[input_pin] for input_pin in cell.inputs if pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in cell.inputs}
            for output_pin in cell.outputs:
                if output_pin in pins:
                    self.values[pins[output_pin]] = evaluate(self.trees[(cell_name, output_pin)], inputs, self.mask)
            stack.pop()
        return self.values[net]


# A net of each netlist over every combination of the boundary values
# that either depends on, as a proof that the two are equal. Supports
# wider than the limit are not tried.
EXHAUSTIVE_LIMIT = 20


def proved_equal(old_net, new_net):
    names = sorted(old_simulation.support(old_net) | new_simulation.support(new_net))
    if len(names) > EXHAUSTIVE_LIMIT:
        return False
    width = 1 << len(names)
    mask = (1 << width) - 1
    words = {}
    for index, name in enumerate(names):
        half = 1 << index
        block = ((1 << half) - 1) << half
        words[name] = block * (mask // ((1 << (2 * half)) - 1))
    old_check = Simulation(old, cells, trees, words.__getitem__, mask)
    new_check = Simulation(new, cells, trees, words.__getitem__, mask)
    return old_check.value(old_net) == new_check.value(new_net)


# ------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="synthesized netlist of the released design")
parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--scan-cell", required=True, help="scan flip-flop that replaces a new register")
parser.add_argument("--prefix", required=True, help="name prefix of added cells and nets")
parser.add_argument("--routed", help="routed netlist of the release, whose logic nets the cones may reuse")
parser.add_argument("--patch", required=True, help="Tcl file of the edits for the layout stage")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

cells = read_liberty(arguments.liberty)
trees = {}
for cell in cells.values():
    for pin, function in cell.outputs.items():
        if function:
            try:
                trees[(cell.name, pin)] = compile_function(function)
            except ValueError as error:
                fail(f"{cell.name}/{pin}: {error}")

old = Netlist(arguments.old, cells)
new = Netlist(arguments.new, cells)
if old.inputs != new.inputs or old.outputs != new.outputs:
    fail("the two netlists have different ports")

# ------------------------------------------------------------------
# Endpoints compared
# ------------------------------------------------------------------

# Every register's data and clock, and every input pin of a macro or
# clock gate, by name
def endpoints(netlist):
    found = {}
    for name, (cell_name, pins) in netlist.instances.items():
        kind = kind_of(cells[cell_name])
        if kind == "register":
            found[("register", register_name(name), "D")] = (name, "D")
        elif kind == "boundary":
            for pin in pins:
                if pin.split("[")[0] in cells[cell_name].inputs and pin not in ("CLK", "clk"):
                    found[("pin", name, pin)] = (name, pin)
    for port in netlist.outputs:
        found[("port", port, "")] = (None, port)
    return found


def endpoint_net(netlist, place):
    instance, pin = place
    if instance is None:
        return pin
    return netlist.instances[instance][1][pin]


def clock_of(netlist, instance):
    net = netlist.instances[instance][1].get("CLK", "")
    driver = netlist.driver.get(net)
    return net if driver is None else f"{driver[0]}/{driver[1]}"


old_endpoints = endpoints(old)
new_endpoints = endpoints(new)
old_simulation = Simulation(old, cells, trees)
new_simulation = Simulation(new, cells, trees)

removed = sorted(key for key in old_endpoints if key not in new_endpoints)
if removed:
    fail(f"the change removes {len(removed)} endpoints, first {removed[0]}, which this script does not handle")

added = sorted(key for key in new_endpoints if key not in old_endpoints)
changed = []
for key in sorted(new_endpoints):
    if key not in old_endpoints:
        continue
    old_place = old_endpoints[key]
    new_place = new_endpoints[key]
    if key[0] == "register" and clock_of(old, old_place[0]) != clock_of(new, new_place[0]):
        fail(f"register {key[1]} changes its clock, which this script does not handle")
    if old_simulation.value(endpoint_net(old, old_place)) != new_simulation.value(endpoint_net(new, new_place)):
        changed.append(key)

for key in added:
    if key[0] != "register":
        fail(f"the change adds endpoint {key}, which this script does not handle")
for key in changed:
    if key[0] == "port":
        fail(f"the change alters output port {key[1]}, which this script does not handle")

# ------------------------------------------------------------------
# Released logic that the cones may reuse
# ------------------------------------------------------------------

# A net of the released logic that is still in the routed netlist and
# carries the same values as a cone net in every pattern stands in for
# that net and its cone, once both have been compared over every
# combination of their boundary values. Nets that are nearly constant in
# the patterns are not tried.
reusable = {}
if arguments.routed:
    if not os.path.isfile(arguments.routed):
        fail(f"no routed netlist {arguments.routed}")
    with open(arguments.routed) as handle:
        routed_nets = {net.strip().lstrip("\\") for _, net in CONNECTION.findall(handle.read())}
    for net in sorted(old.driver):
        instance, _ = old.driver[net]
        if kind_of(cells[old.instances[instance][0]]) != "logic" or net.lstrip("\\") not in routed_nets:
            continue
        word = old_simulation.value(net)
        ones = bin(word).count("1")
        if WIDTH // 64 <= ones <= WIDTH - WIDTH // 64:
            reusable.setdefault(word, net)

# ------------------------------------------------------------------
# Cones of the new netlist
# ------------------------------------------------------------------

# Cone cells stop at registers, ports, macros and clock gates, which the
# layout finds by name
cone = []
cone_set = set()
boundary = set()
reused = {}
stack = [endpoint_net(new, new_endpoints[key]) for key in added + changed]
stack += [new.instances[new_endpoints[key][0]][1]["CLK"] for key in added]
visited = set()
while stack:
    net = stack.pop()
    if net in visited:
        continue
    visited.add(net)
    driver = new.driver.get(net)
    if driver is None:
        if net not in new.inputs:
            fail(f"cone net {net} has no driver")
        boundary.add(net)
        continue
    instance, _ = driver
    cell_name, pins = new.instances[instance]
    kind = kind_of(cells[cell_name])
    if kind != "logic":
        boundary.add(net)
        continue
    match = reusable.get(new_simulation.value(net))
    if match is not None and proved_equal(match, net):
        reused[net] = match
        boundary.add(net)
        continue
    if instance not in cone_set:
        cone_set.add(instance)
        cone.append(instance)
        stack.extend(pins[pin] for pin in cells[cell_name].inputs)

new_registers = [new_endpoints[key][0] for key in added]


# Layout databases hold names without the escape of Verilog
def plain(name):
    return name.lstrip("\\")


def tcl_word(text):
    return "{" + plain(text) + "}"


def net_reference(net):
    """Where the layout finds a net: made by the patch, a released net
    reused, an input port, or an output pin of a cell that the layout has
    by name"""
    if net in reused:
        return f"net {tcl_word(reused[net])}"
    driver = new.driver.get(net)
    if driver is None:
        return f"port {tcl_word(net)}"
    instance, pin = driver
    if instance in cone_set:
        return f"new {tcl_word(arguments.prefix + plain(net))}"
    cell_name = new.instances[instance][0]
    if kind_of(cells[cell_name]) == "register":
        if instance in new_registers:
            return f"new {tcl_word(arguments.prefix + plain(net))}"
        return f"register {tcl_word(register_name(instance))} {pin}"
    return f"pin {tcl_word(instance)} {pin}"


# ------------------------------------------------------------------
# Patch for the layout stage
# ------------------------------------------------------------------

os.makedirs(os.path.dirname(os.path.abspath(arguments.patch)), exist_ok=True)
with open(arguments.patch, "w") as patch:
    patch.write(f"# Generated by scripts/eco_cones.py from {arguments.old} and {arguments.new}; not for editing\n\n")
    patch.write("# Registers added: name, cell, clock as the new netlist drives it, data net\n")
    patch.write("set eco_registers {\n")
    for instance in new_registers:
        cell_name, pins = new.instances[instance]
        output_pin = "QN" if "QN" in pins else "Q"
        clock = pins["CLK"]
        patch.write(f"    {{{tcl_word(instance)} {arguments.scan_cell} {tcl_word(net_reference(clock))} "
                    f"{tcl_word(net_reference(pins['D']))} {tcl_word(arguments.prefix + plain(pins[output_pin]))} "
                    f"{tcl_word(register_name(instance))}}}\n")
    patch.write("}\n\n")
    patch.write("# Cells added: name, cell, then pin and net pairs\n")
    patch.write("set eco_cells {\n")
    for instance in cone:
        cell_name, pins = new.instances[instance]
        connections = []
        for pin, net in pins.items():
            if pin in cells[cell_name].outputs:
                connections.append(f"{pin} {tcl_word('new ' + tcl_word(arguments.prefix + plain(net)))}")
            else:
                connections.append(f"{pin} {tcl_word(net_reference(net))}")
        patch.write(f"    {{{tcl_word(arguments.prefix + plain(instance))} {cell_name} {{{' '.join(connections)}}}}}\n")
    patch.write("}\n\n")
    patch.write("# Endpoints whose input changes: register or cell, pin, new net\n")
    patch.write("set eco_endpoints {\n")
    for key in changed:
        instance, pin = new_endpoints[key]
        target = key[1]
        patch.write(f"    {{{key[0]} {tcl_word(target)} {pin} {tcl_word(net_reference(new.instances[instance][1][pin]))}}}\n")
    patch.write("}\n")

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

cone_cells = Counter(new.instances[instance][0] for instance in cone)
with open(arguments.report, "w") as report:
    report.write(f"Old netlist      {arguments.old}\n")
    report.write(f"New netlist      {arguments.new}\n")
    report.write(f"Patterns         {WIDTH}\n")
    report.write(f"Registers added  {len(new_registers)}\n")
    report.write(f"Endpoints changed {len(changed)}\n")
    report.write(f"Cone cells       {len(cone)}\n")
    report.write(f"Boundary nets    {len(boundary)}\n")
    report.write(f"Released nets reused {len(reused)}\n\n")
    for instance in new_registers:
        report.write(f"added    {register_name(instance)}\n")
    for key in changed:
        report.write(f"changed  {key[0]} {key[1]} {key[2]}\n")
    for net, match in sorted(reused.items()):
        report.write(f"reused   {plain(match)} for {plain(net)}\n")
    report.write("\nCone cells by type\n")
    for cell_name, count in sorted(cone_cells.items()):
        report.write(f"  {cell_name:32s} {count:5d}\n")
with open(arguments.report) as report:
    print(report.read(), end="")
