#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Changed endpoints and their fan-in cones between releases
# ============================================================================

import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict


class EcoError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.macro = False
        self.evaluate = {}

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "output"]

    def holds_state(self):
        return self.sequential or self.macro


GROUP = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|ff_bank|latch_bank|memory)\s*\(\s*\"?([^\"\)]*)\"?")
ATTRIBUTE = re.compile(r"^\s*([A-Za-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group and "{" in line:
                kind, name = group.group(1), group.group(2).strip()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    cell_depth = depth
                    if "fakeram" in name:
                        cell.macro = True
                elif cell is not None and kind in ("pin", "bus") and depth == cell_depth + 1:
                    pin = name
                    pin_depth = depth
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                    if kind == "memory":
                        cell.macro = True
                    else:
                        cell.sequential = True
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(pin)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


# Liberty function to Python over integers used as bit vectors. Precedence
# from low to high is or, and (also by juxtaposition), xor, then the unary
# operators.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    names = set()

    def parse_or(index):
        code, index = parse_and(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = parse_and(index + 1)
            code = f"({code} | {right})"
        return code, index

    def parse_and(index):
        code, index = parse_xor(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = parse_xor(index)
            code = f"({code} & {right})"
        return code, index

    def parse_xor(index):
        code, index = parse_unary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_unary(index + 1)
            code = f"({code} ^ {right})"
        return code, index

    def parse_unary(index):
        token = tokens[index]
        if token == "!":
            code, index = parse_unary(index + 1)
            code = f"(mask ^ {code})"
        elif token == "(":
            code, index = parse_or(index + 1)
            if tokens[index] != ")":
                raise EcoError(f"unbalanced Liberty function '{text}'")
            index += 1
        elif token in ("0", "1"):
            code = "mask" if token == "1" else "0"
            index += 1
        else:
            names.add(token)
            code = f"v['{token}']"
            index += 1
        while index < len(tokens) and tokens[index] == "'":
            code = f"(mask ^ {code})"
            index += 1
        return code, index

    code, index = parse_or(0)
    if index != len(tokens):
        raise EcoError(f"trailing text in Liberty function '{text}'")
    return eval(f"lambda v, mask: {code}"), names


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise EcoError(f"cannot read netlist at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(text):
    width, value = text.split("'")
    width = int(width)
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            bits += digit * step if digit in "xz?" else bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(step)
    bits = bits.rjust(width, "0")[-width:]
    return [("const", {"0": 0, "1": 1}.get(bit, "x")) for bit in bits]


class NetlistReader:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0
        self.modules = {}

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise EcoError(f"netlist: expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def read(self):
        while self.index < len(self.tokens):
            if self.take() != "module":
                raise EcoError("netlist: text outside a module")
            self.read_module()
        return self.modules

    def read_module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.ports.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg"):
                span = self.read_range()
                while True:
                    name = self.take()
                    module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.read_expression(module)
                self.take("=")
                right = self.read_expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.read_instance(module, word)

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def read_instance(self, module, type_name):
        if self.peek() == "#":
            raise EcoError(f"netlist: parameters on an instance of {type_name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.read_expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((type_name, name, pins))

    # Bits of an expression, most significant first. A name not yet declared
    # is a one-bit wire.
    def read_expression(self, module):
        kind, value = self.tokens[self.index]
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.take() == "}":
                    return bits
        self.index += 1
        if kind == "number":
            if "'" not in value:
                raise EcoError(f"netlist: unsized constant {value}")
            return constant_bits(value)
        span = module.ranges.get(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(value, i) for i in range(high, low + step, step)]
        if span is None:
            return [(value, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(value, i) for i in range(high, low + step, step)]


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

class Flat:
    """Flat cells and nets. Instance names join the hierarchy with '/'."""

    def __init__(self, path, modules, cells, top):
        self.path = path
        self.parent = {}
        self.instances = {}
        self.top = top
        self.port_bits = {}
        self.port_directions = {}
        self.flatten(modules, cells)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants stay the root of their class
        if second[0] == "const":
            first, second = second, first
        self.parent[second] = first

    def flatten(self, modules, cells):
        top = modules[self.top]
        for port in top.ports:
            span = top.ranges.get(port)
            bits = [None] if span is None else list(range(span[0], span[1] + (-1 if span[0] >= span[1] else 1), -1 if span[0] >= span[1] else 1))
            self.port_directions[port] = top.directions[port]
            for index in bits:
                self.port_bits[bit_name(port, index)] = ("", port, index)
        pending = [(top, "")]
        while pending:
            module, path = pending.pop()
            for left, right in module.assigns:
                for a, b in zip(left, right):
                    self.union(self.key(path, a), self.key(path, b))
            for type_name, name, pins in module.instances:
                full = f"{path}/{name}" if path else name
                if type_name in modules:
                    child = modules[type_name]
                    for pin, bits in pins.items():
                        span = child.ranges.get(pin)
                        if span is None:
                            child_bits = [(pin, None)]
                        else:
                            step = -1 if span[0] >= span[1] else 1
                            child_bits = [(pin, i) for i in range(span[0], span[1] + step, step)]
                        if bits and len(bits) != len(child_bits):
                            raise EcoError(f"{full}.{pin}: {len(bits)} bits on a port of {len(child_bits)}")
                        for a, b in zip(child_bits, bits):
                            self.union(self.key(full, a), self.key(path, b))
                    pending.append((child, full))
                elif type_name in cells:
                    connections = {}
                    cell = cells[type_name]
                    for pin, bits in pins.items():
                        if not bits:
                            continue
                        if len(bits) == 1 and pin in cell.directions:
                            connections[pin] = self.key(path, bits[0])
                        else:
                            for offset, bit in enumerate(bits):
                                connections[f"{pin}[{len(bits) - 1 - offset}]"] = self.key(path, bit)
                    self.instances[full] = (type_name, connections)
                else:
                    raise EcoError(f"{self.path}: no module or Liberty cell {type_name} for {full}")

    @staticmethod
    def key(path, bit):
        if bit[0] == "const":
            return bit
        return (path, bit[0], bit[1])

    # Nets as classes of the union, each with its driver and loads
    def build(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_names = {}
        for name, (type_name, connections) in self.instances.items():
            cell = cells[type_name]
            for pin, key in connections.items():
                net = self.find(key)
                connections[pin] = net
                base = pin.split("[")[0]
                way = cell.directions.get(base)
                if way == "output":
                    if net in self.driver:
                        raise EcoError(f"{self.path}: net of {name}/{pin} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif way == "input":
                    self.loads[net].append(("cell", name, pin))
                else:
                    raise EcoError(f"{self.path}: pin {pin} of {type_name} has no direction")
        self.port_nets = {}
        for bit, key in self.port_bits.items():
            net = self.find(key)
            self.port_nets[bit] = net
            port = key[1]
            if self.port_directions[port] == "input":
                if net in self.driver:
                    raise EcoError(f"{self.path}: input {bit} is also driven inside")
                self.driver[net] = ("port", bit, None)
            else:
                self.loads[net].append(("port", bit, None))
        for key in list(self.parent) + list(self.port_bits.values()):
            net = self.find(key)
            if key[0] != "const":
                name = "/".join(part for part in (key[0], bit_name(key[1], key[2])) if part)
                if net not in self.net_names or len(name) < len(self.net_names[net]):
                    self.net_names[net] = name


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# A start point is named the same in both netlists: an input port bit, or an
# output pin of a register or macro, which keep their instance names.
def start_name(driver):
    kind, name, pin = driver
    return f"port {name}" if kind == "port" else f"pin {name} {pin}"


def simulate(flat, cells, seeds, width):
    mask = (1 << width) - 1
    values = {}
    for net, driver in flat.driver.items():
        kind, name, pin = driver
        if kind == "port" or cells[flat.instances[name][0]].holds_state():
            values[net] = seeds(start_name(driver))
    for net in list(flat.loads):
        if net[0] == "const":
            values[net] = mask if net[1] == 1 else 0
    for name in flat.order:
        type_name, connections = flat.instances[name]
        cell = cells[type_name]
        inputs = {}
        for pin in cell.inputs():
            net = connections.get(pin)
            if net is None:
                raise EcoError(f"{flat.path}: input {name}/{pin} is open")
            if net not in values:
                raise EcoError(f"{flat.path}: net {flat.net_names.get(net, net)} at {name}/{pin} has no value (undriven)")
            inputs[pin] = values[net]
        for pin, function in cell.evaluate.items():
            if pin in connections:
                values[connections[pin]] = function(inputs, mask)
    return values


def levelize(flat, cells):
    waiting = {}
    ready = []
    users = defaultdict(list)
    for name, (type_name, connections) in flat.instances.items():
        cell = cells[type_name]
        if cell.holds_state():
            continue
        count = 0
        for pin in cell.inputs():
            net = connections.get(pin)
            driver = flat.driver.get(net)
            if driver and driver[0] == "cell" and not cells[flat.instances[driver[1]][0]].holds_state():
                users[driver[1]].append(name)
                count += 1
        waiting[name] = count
        if count == 0:
            ready.append(name)
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(waiting):
        raise EcoError(f"{flat.path}: combinational loop through {len(waiting) - len(order)} cells")
    flat.order = order


# Endpoints: data inputs of registers, clock gates and macros (clock pins
# are left to the clock tree), and output port bits
def endpoints(flat, cells):
    found = {}
    for name, (type_name, connections) in flat.instances.items():
        cell = cells[type_name]
        if not cell.holds_state():
            continue
        for pin, net in connections.items():
            base = pin.split("[")[0]
            if cell.directions.get(base) == "input" and base not in cell.clock_pins:
                found[f"pin {name} {pin}"] = net
    for bit, net in flat.port_nets.items():
        if flat.port_directions[bit.split("[")[0]] == "output":
            found[f"port {bit}"] = net
    return found


def support(flat, cells, net, cache):
    if net in cache:
        return cache[net]
    result = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = flat.driver.get(current)
        if driver is None:
            continue
        if driver[0] == "port" or cells[flat.instances[driver[1]][0]].holds_state():
            result.add(start_name(driver))
            continue
        type_name, connections = flat.instances[driver[1]]
        for pin in cells[type_name].inputs():
            stack.append(connections[pin])
    cache[net] = result
    return result


# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------

# The source of a clock pin: the input port or clock gate output reached
# through buffers. Inverters are kept in the name, so that a falling clock
# never matches a rising one.
def clock_source(flat, cells, net):
    inverted = 0
    for _ in range(64):
        driver = flat.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("!" * inverted) + f"port {driver[1]}"
        type_name, connections = flat.instances[driver[1]]
        if type_name.startswith(("BUF", "HB")):
            net = connections["A"]
        elif type_name.startswith(("INV", "CKINV")):
            net = connections["A"]
            inverted ^= 1
        else:
            return ("!" * inverted) + start_name(driver)
    return None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def load(path, cells, top, reference=None):
    with open(path) as handle:
        modules = NetlistReader(tokenize(handle.read())).read()
    if top not in modules:
        raise EcoError(f"{path}: no module {top}")
    flat = Flat(path, modules, cells, top)
    if reference is not None:
        match_unnamed_registers(reference, flat, cells)
    flat.build(cells)
    levelize(flat, cells)
    return flat


# Synthesis numbers a register that has no name of its own (_12976_) from a
# counter of the whole run, so an RTL change elsewhere renumbers it. Where a
# hierarchy scope holds exactly one such register of one cell type on each
# side, the new one takes the name of the old one that the layout keeps.
def match_unnamed_registers(old, new, cells):
    def register(flat, name):
        return name in flat.instances and cells[flat.instances[name][0]].holds_state()

    def unnamed(flat, other):
        groups = defaultdict(list)
        for name, (type_name, _) in flat.instances.items():
            leaf = name.rsplit("/", 1)[-1]
            if register(flat, name) and re.fullmatch(r"_[0-9]+_", leaf) and not register(other, name):
                groups[(name.rsplit("/", 1)[0] if "/" in name else "", type_name)].append(name)
        return groups

    old_groups = unnamed(old, new)
    new_groups = unnamed(new, old)
    for key, names in new_groups.items():
        if len(names) == 1 and len(old_groups.get(key, [])) == 1:
            old_name = old_groups[key][0]
            if old_name in new.instances:
                new.instances[names[0] + "_renumbered"] = new.instances.pop(old_name)
            new.instances[old_name] = new.instances.pop(names[0])
            print(f"eco_cones: register {names[0]} of the new netlist taken as {old_name}")


# Truth tables of a net over an ordered support, as integers of 2^k bits
def variable_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        period = 1 << (index + 1)
        block = "0" * (1 << index) + "1" * (1 << index)
        patterns.append(int((block * (size // period))[::-1], 2))
    return patterns, (1 << size) - 1


def truth_table(flat, cells, net, assignment, mask, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current[0] == "const":
            memo[current] = mask if current[1] == 1 else 0
            stack.pop()
            continue
        driver = flat.driver[current]
        start = start_name(driver) if driver[0] == "port" or cells[flat.instances[driver[1]][0]].holds_state() else None
        if start is not None:
            memo[current] = assignment[start]
            stack.pop()
            continue
        type_name, connections = flat.instances[driver[1]]
        cell = cells[type_name]
        pending = [connections[pin] for pin in cell.inputs() if connections[pin] not in memo]
        if pending:
            stack.extend(pending)
            continue
        inputs = {pin: memo[connections[pin]] for pin in cell.inputs()}
        memo[current] = cell.evaluate[driver[2]](inputs, mask)
        stack.pop()
    return memo[net]


# Equal over every assignment of a common support of at most `limit` start
# points: True, False, or None where the support is too wide to enumerate
def prove_equal(old, old_net, new, new_net, cells, caches, limit):
    starts = sorted(support(old, cells, old_net, caches[0]) | support(new, cells, new_net, caches[1]))
    if len(starts) > limit:
        return None
    patterns, mask = variable_patterns(len(starts))
    assignment = dict(zip(starts, patterns))
    return truth_table(old, cells, old_net, assignment, mask, {}) == truth_table(new, cells, new_net, assignment, mask, {})


# Instance names of the routed netlist, for the cone cuts that reuse a net
def layout_instances(path):
    names = set()
    pattern = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the endpoints that changed between two netlists")
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release, for the instances it keeps")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell in both")
    parser.add_argument("--top", default="sandbank_tr")
    parser.add_argument("--rounds", type=int, default=14, help="rounds of random vectors")
    parser.add_argument("--width", type=int, default=1024, help="vectors in a round")
    parser.add_argument("--exhaustive", type=int, default=18, help="widest support enumerated in full")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    args = parser.parse_args()

    # Cells and their functions
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for cell in cells.values():
        if cell.holds_state():
            continue
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise EcoError(f"Liberty: output {cell.name}/{pin} has no function")
            function, names = compile_function(cell.functions[pin])
            missing = names - set(cell.inputs())
            if missing:
                raise EcoError(f"Liberty: {cell.name}/{pin} reads {sorted(missing)}, which are no inputs")
            cell.evaluate[pin] = function

    old = load(args.old, cells, args.top)
    new = load(args.new, cells, args.top, reference=old)
    kept = layout_instances(args.layout)
    if not kept:
        raise EcoError(f"{args.layout}: no instances read")
    old_endpoints = endpoints(old, cells)
    new_endpoints = endpoints(new, cells)
    lost = sorted(set(old_endpoints) - set(new_endpoints))
    if lost:
        raise EcoError(f"{len(lost)} endpoints of the old netlist are gone, first {lost[0]}")

    # Signatures of every net. Each round draws every start point with one
    # probability of a one, 1/2, then down to 1/16 and up to 15/16 by
    # joining two to four draws.
    rng = random.Random(args.seed)
    biases = [(1, "and"), (2, "and"), (2, "or"), (3, "and"), (3, "or"), (4, "and"), (4, "or")]
    old_signature = defaultdict(tuple)
    new_signature = defaultdict(tuple)
    for round_index in range(args.rounds):
        draws, join = biases[round_index % len(biases)]
        drawn = {}

        def seeds(name):
            if name not in drawn:
                value = rng.getrandbits(args.width)
                for _ in range(draws - 1):
                    other = rng.getrandbits(args.width)
                    value = value & other if join == "and" else value | other
                drawn[name] = value
            return drawn[name]

        for flat, signature in ((old, old_signature), (new, new_signature)):
            values = simulate(flat, cells, seeds, args.width)
            for net, value in values.items():
                signature[net] = hash((signature[net], value))
    mask_signature = {}
    for flat, signature in ((old, old_signature), (new, new_signature)):
        for net in list(signature):
            if net[0] == "const":
                mask_signature[(flat.path, net[1])] = signature[net]

    def signature_of(flat, signature, net):
        if net[0] == "const":
            return ("const", net[1])
        if net not in signature:
            raise EcoError(f"{flat.path}: net {flat.net_names.get(net, net)} has no value")
        return signature[net]

    # Endpoints: new ones, those whose signatures differ, and those with
    # equal signatures that full enumeration shows to differ
    caches = ({}, {})
    added = sorted(set(new_endpoints) - set(old_endpoints))
    differ = set()
    disproven = set()
    proven = 0
    signature_only = []
    for name, net in sorted(new_endpoints.items()):
        if name not in old_endpoints:
            continue
        if signature_of(old, old_signature, old_endpoints[name]) != signature_of(new, new_signature, net):
            differ.add(name)
            continue
        result = prove_equal(old, old_endpoints[name], new, net, cells, caches, args.exhaustive)
        if result is None:
            signature_only.append(name)
        elif result:
            proven += 1
        else:
            disproven.add(name)

    # An endpoint left to signatures whose new support holds a start point
    # that the old netlist lacks counts as changed: copying it costs a few
    # cells, missing it breaks equivalence.
    old_starts = set(start_name(driver) for driver in old.driver.values())
    new_support_only = set()
    for name in signature_only:
        if support(new, cells, new_endpoints[name], caches[1]) - old_starts:
            new_support_only.add(name)
    changed = sorted(differ | disproven | new_support_only | set(added))

    # Cuts: a net of the new cone that an old net kept in the layout already
    # carries. Its old twin has the same signature and the same support, and
    # is proven equal by enumeration. A twin that rests on signatures alone
    # is not taken: on the release 1.0 database one such cut (the aligner's
    # strobe read against a 1.0 net) matched 14,336 vectors and failed the
    # sign-off equivalence. A register or port start point is reused as it is.
    old_by_signature = defaultdict(list)
    for net, driver in old.driver.items():
        if driver[0] == "cell" and driver[1] in kept:
            old_by_signature[old_signature[net]].append(net)

    cut_proven = 0
    cut_signature = 0

    def find_cut(net):
        nonlocal cut_proven, cut_signature
        for candidate in old_by_signature.get(new_signature.get(net), []):
            driver = old.driver[candidate]
            if support(old, cells, candidate, caches[0]) != support(new, cells, net, caches[1]):
                continue
            result = prove_equal(old, candidate, new, net, cells, caches, args.exhaustive)
            if not result:
                if result is None:
                    cut_signature += 1
                continue
            cut_proven += 1
            return {"instance": driver[1], "pin": driver[2], "new": False, "proof": "exhaustive"}
        return None

    # Cones of the new netlist back to start points or cuts
    cone = {}
    starts = {}
    cuts = {}
    for name in changed:
        stack = [new_endpoints[name]]
        while stack:
            net = stack.pop()
            if net in starts or net in cuts:
                continue
            driver = new.driver.get(net)
            if driver is None:
                if net[0] != "const":
                    raise EcoError(f"undriven net {new.net_names.get(net, net)} in the cone of {name}")
                continue
            if driver[0] == "port" or cells[new.instances[driver[1]][0]].holds_state():
                if driver[0] == "cell" and driver[1] in old.instances and driver[1] not in kept:
                    raise EcoError(f"start point {driver[1]} is not in the layout")
                starts[net] = start_name(driver)
                continue
            if driver[1] in cone:
                continue
            cut = find_cut(net)
            if cut is not None:
                cuts[net] = cut
                continue
            type_name, connections = new.instances[driver[1]]
            cone[driver[1]] = None
            for pin in cells[type_name].inputs():
                stack.append(connections[pin])

    # New registers, their clock sources and the old registers that share one
    old_registers = set(name for name, (type_name, _) in old.instances.items() if cells[type_name].sequential)
    new_flops = []
    for name, (type_name, connections) in sorted(new.instances.items()):
        cell = cells[type_name]
        if not cell.sequential or name in old.instances:
            continue
        clocks = [pin for pin in connections if pin in cell.clock_pins]
        if len(clocks) != 1:
            raise EcoError(f"new register {name} has clock pins {clocks}")
        new_flops.append((name, type_name, connections, clock_source(new, cells, connections[clocks[0]])))
    clock_groups = defaultdict(list)
    for name in sorted(old_registers):
        type_name, connections = old.instances[name]
        if name not in kept:
            continue
        for pin in connections:
            if pin in cells[type_name].clock_pins:
                clock_groups[clock_source(old, cells, connections[pin])].append(name)

    # Nets of the patch: a start point or cut by its driver, a cone net by
    # the new netlist's name, a constant by its value
    def reference(net):
        if net[0] == "const":
            if net[1] == "x":
                raise EcoError("undefined constant in a cone")
            return {"const": net[1]}
        if net in cuts:
            return cuts[net]
        if net in starts:
            driver = new.driver[net]
            if driver[0] == "port":
                return {"port": driver[1]}
            return {"instance": driver[1], "pin": driver[2], "new": driver[1] not in old.instances}
        return {"net": new.net_names.get(net) or "/".join(part for part in (net[0], bit_name(net[1], net[2])) if part)}

    patch_cells = []
    for name in sorted(cone):
        type_name, connections = new.instances[name]
        patch_cells.append({
            "source": name,
            "master": type_name,
            "pins": {pin: reference(net) for pin, net in sorted(connections.items())},
        })
    patch_flops = []
    for name, type_name, connections, source in new_flops:
        if source not in clock_groups:
            raise EcoError(f"new register {name}: no old register on clock {source}")
        patch_flops.append({
            "name": name,
            "master": type_name,
            "clock": source,
            "pins": {pin: reference(net) for pin, net in sorted(connections.items())
                     if cells[type_name].directions.get(pin) == "input" and pin not in cells[type_name].clock_pins},
        })
    patch_endpoints = []
    for name in changed:
        kind, rest = name.split(" ", 1)
        reason = "new" if name in added else "signature" if name in differ else \
                 "enumeration" if name in disproven else "support"
        entry = {"reason": reason, "source": reference(new_endpoints[name])}
        if kind == "port":
            entry["port"] = rest
        else:
            instance, pin = rest.split(" ")
            entry.update(instance=instance, pin=pin, new=instance not in old.instances)
        patch_endpoints.append(entry)

    summary = {
        "endpoints_old": len(old_endpoints),
        "endpoints_new": len(new_endpoints),
        "endpoints_changed": len(changed),
        "changed_new_endpoints": len(added),
        "changed_by_signature": len(differ),
        "changed_by_enumeration": len(disproven),
        "changed_by_support": len(new_support_only),
        "unchanged_proven_by_enumeration": proven,
        "unchanged_by_signature_only": len(signature_only) - len(new_support_only),
        "changed_old_register_pins": sum(1 for e in patch_endpoints if "instance" in e and not e["new"]),
        "changed_output_ports": sum(1 for e in patch_endpoints if "port" in e),
        "cone_cells": len(patch_cells),
        "cuts_proven": cut_proven,
        "cuts_refused_unproven": cut_signature,
        "new_registers": len(patch_flops),
        "start_points": len(set(starts.values())),
        "vectors": args.rounds * args.width,
        "exhaustive_limit": args.exhaustive,
    }
    with open(args.out, "w") as handle:
        json.dump({
            "generator": "scripts/eco_cones.py",
            "old_netlist": args.old,
            "new_netlist": args.new,
            "summary": summary,
            "endpoints": patch_endpoints,
            "cells": patch_cells,
            "registers": patch_flops,
            "clock_groups": {source: names for source, names in clock_groups.items()
                             if any(flop["clock"] == source for flop in patch_flops)},
        }, handle, indent=1, sort_keys=True)
    for key, value in summary.items():
        print(f"{key:32s} {value}")
    for entry in patch_endpoints:
        if not entry.get("new"):
            print(f"  changed {entry['reason']:11s} {entry.get('port') or entry['instance'] + ' ' + entry['pin']}")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
