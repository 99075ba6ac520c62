#!/usr/bin/env python3
# ============================================================================
# chains.py
# Scan chain trace and fault copies of a netlist
# ============================================================================

import argparse
import gzip
import re
import sys

MAX_CHAIN_LENGTH = 1000


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise TraceError(f"cannot read Liberty function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    # Precedence from low to high: + |, then * & and juxtaposition, then ^
    def parse_or(index):
        node, index = parse_and(index)
        while index < len(tokens) and tokens[index] in ("+", "|"):
            right, index = parse_and(index + 1)
            node = ("or", node, right)
        return node, index

    def parse_and(index):
        node, index = parse_xor(index)
        while index < len(tokens) and tokens[index] not in ("+", "|", ")"):
            if tokens[index] in ("*", "&"):
                index += 1
            right, index = parse_xor(index)
            node = ("and", node, right)
        return node, index

    def parse_xor(index):
        node, index = parse_unary(index)
        while index < len(tokens) and tokens[index] == "^":
            right, index = parse_unary(index + 1)
            node = ("xor", node, right)
        return node, index

    def parse_unary(index):
        if index >= len(tokens):
            raise TraceError(f"truncated Liberty function '{text}'")
        if tokens[index] == "!":
            node, index = parse_unary(index + 1)
            return ("not", node), index
        if tokens[index] == "(":
            node, index = parse_or(index + 1)
            if index >= len(tokens) or tokens[index] != ")":
                raise TraceError(f"unbalanced Liberty function '{text}'")
            index += 1
        elif tokens[index] in ("0", "1"):
            node = ("const", tokens[index] == "1")
            index += 1
        elif re.match(r"[A-Za-z_]", tokens[index]):
            node = ("var", tokens[index])
            index += 1
        else:
            raise TraceError(f"unexpected '{tokens[index]}' in Liberty function '{text}'")
        while index < len(tokens) and tokens[index] == "'":
            node = ("not", node)
            index += 1
        return node, index

    node, index = parse_or(0)
    if index != len(tokens):
        raise TraceError(f"trailing text in Liberty function '{text}'")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "const":
        return node[1]
    if kind == "var":
        if node[1] not in values:
            raise KeyError(node[1])
        return values[node[1]]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def variables(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(variables(child) for child in node[1:]))


# ----------------------------------------------------------------------------
# Liberty cells
# ----------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.clock_gate = False
        self.gate_pins = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


GROUP_OPEN = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*\{')
ATTRIBUTE  = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s*:\s*"?([^";]*)"?\s*;')
QUOTED     = re.compile(r'"[^"]*"')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stack = []
        cell = None
        pin = None
        for line in handle:
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", "", line)
            bare = QUOTED.sub("", line)
            opens = bare.count("{")
            closes = bare.count("}")
            if opens:
                opened = GROUP_OPEN.match(line)
                group = opened.group(1) if opened else "?"
                name = opened.group(2).strip().strip('"') if opened else ""
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif cell is not None and len(stack) == 3 and group in ("pin", "bus"):
                    pin = name
                elif cell is not None and len(stack) == 3 and group == "ff":
                    cell.flop = {"states": [part.strip().strip('"') for part in name.split(",")]}
                stack.extend(["?"] * (opens - 1))
            elif cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 2 and key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif len(stack) == 3 and stack[-1] in ("pin", "bus") and pin is not None:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = parse_function(value)
                        elif key in ("clock_gate_clock_pin", "clock_gate_out_pin") and value == "true":
                            cell.gate_pins[key] = pin
                    elif len(stack) == 3 and stack[-1] == "ff" and cell.flop is not None and key == "next_state":
                        cell.flop["next_state"] = parse_function(value)
            for _ in range(closes):
                if not stack:
                    raise TraceError(f"{path}: unbalanced braces")
                group = stack.pop()
                if len(stack) == 2:
                    pin = None
                if group == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            raise TraceError(f"{path}: {len(stack)} groups left open")


# ("buffer" or "inverter", input pin), ("scan", inverting), ("gate",) or None
def classify(cell):
    outputs = cell.outputs()
    if cell.clock_gate:
        return ("gate",)
    if cell.flop is not None and {"SI", "SE"} <= set(cell.inputs()) and len(outputs) == 1:
        flop = cell.flop
        if "next_state" not in flop or len(flop["states"]) != 2:
            raise TraceError(f"{cell.name}: scan flop without a readable ff group")
        state, inverse = flop["states"]
        others = sorted(variables(flop["next_state"]) - {"SI", "SE"})
        output = cell.functions.get(outputs[0])
        if output is None:
            raise TraceError(f"{cell.name}: scan flop output without a function")
        seen = set()
        for scan_in in (False, True):
            results = set()
            for combination in range(1 << len(others)):
                values = {name: bool(combination >> bit & 1) for bit, name in enumerate(others)}
                values.update(SI=scan_in, SE=True)
                stored = evaluate(flop["next_state"], values)
                results.add(evaluate(output, {state: stored, inverse: not stored}))
            if len(results) != 1:
                raise TraceError(f"{cell.name}: shift value depends on pins other than SI")
            seen.add((scan_in, results.pop()))
        if seen == {(False, False), (True, True)}:
            return ("scan", False)
        if seen == {(False, True), (True, False)}:
            return ("scan", True)
        raise TraceError(f"{cell.name}: output does not follow SI in shift")
    if cell.flop is None and len(outputs) == 1 and len(cell.inputs()) == 1 and outputs[0] in cell.functions:
        source = cell.inputs()[0]
        function = cell.functions[outputs[0]]
        try:
            low = evaluate(function, {source: False})
            high = evaluate(function, {source: True})
        except KeyError:
            return None
        if (low, high) == (False, True):
            return ("buffer", source)
        if (low, high) == (True, False):
            return ("inverter", source)
    return None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.order = []
        self.tokens = []
        position = 0
        for match in NETLIST_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, "unreadable character")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append((kind, value, match.start(), match.end()))
        if position != len(self.text):
            self.fail_at(position, "unreadable character")
        self.index = 0
        self.parse()

    def fail_at(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise TraceError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            raise TraceError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail_at(token[2], f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def take_number(self):
        token = self.take()
        if token[0] != "number":
            self.fail_at(token[2], f"expected a number, found '{token[1]}'")
        return int(token[1])

    def parse(self):
        self.take("module")
        self.module = self.take()[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.parse_declaration()
            elif token[1] == "assign":
                self.parse_assign()
            elif token[0] in ("name", "escaped"):
                self.parse_instance()
            else:
                self.fail_at(token[2], f"unparsed statement starting with '{token[1]}'")
        if self.index != len(self.tokens):
            self.fail_at(self.tokens[self.index][2], "text after endmodule")

    def parse_declaration(self):
        kind = self.take()[1]
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_number()
            self.take(":")
            lsb = self.take_number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = self.take()[1]
            if kind != "wire":
                self.ports[name] = (kind, bits)
            elif bits is not None:
                self.buses[name] = bits
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def parse_reference(self):
        token = self.take()
        if token[0] == "constant":
            return [token[1]]
        if token[0] not in ("name", "escaped"):
            self.fail_at(token[2], f"expected a net, found '{token[1]}'")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.take_number()
            if self.peek()[1] != "]":
                self.fail_at(self.peek()[2], "part selects are not read")
            self.take("]")
            return [f"{name}[{bit}]"]
        if name in self.ports and self.ports[name][1] is not None:
            return [f"{name}[{bit}]" for bit in self.ports[name][1]]
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def parse_expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.parse_reference())
                if self.take()[1] == "}":
                    return nets
        return self.parse_reference()

    def parse_assign(self):
        start = self.take("assign")[2]
        target = self.parse_expression()
        self.take("=")
        source = self.parse_expression()
        self.take(";")
        if len(target) != len(source):
            self.fail_at(start, "assign of unequal widths")
        for bit, (left, right) in enumerate(zip(target, source)):
            name = f"assign@{start}.{bit}"
            self.instances[name] = ("=", {"Y": [left], "A": [right]}, {})
            self.order.append(name)

    def parse_instance(self):
        cell = self.take()[1]
        name = self.take()[1]
        self.take("(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            start = self.peek()[2]
            if self.peek()[1] == ")":
                nets = []
            else:
                nets = self.parse_expression()
            end = self.peek()[2]
            self.take(")")
            pins[pin] = nets
            spans[pin] = (start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise TraceError(f"{self.path}: instance {name} declared twice")
        self.instances[name] = (cell, pins, spans)
        self.order.append(name)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.kinds = {}
        self.drivers = {}
        for name in netlist.order:
            cell_name, pins, _ = netlist.instances[name]
            if cell_name == "=":
                self.add_driver(pins["Y"][0], (name, "Y"))
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise TraceError(f"no Liberty cell {cell_name} (instance {name})")
            if cell_name not in self.kinds:
                self.kinds[cell_name] = classify(cell)
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise TraceError(f"{cell_name} has no pin {pin} (instance {name})")
                if direction == "output":
                    for net in nets:
                        self.add_driver(net, (name, pin))
        for port, (kind, bits) in netlist.ports.items():
            if kind == "input":
                for net in ([port] if bits is None else [f"{port}[{bit}]" for bit in bits]):
                    self.add_driver(net, ("port", net))

    def add_driver(self, net, driver):
        self.drivers.setdefault(net, []).append(driver)

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None, f"net {net} has {len(found)} drivers"
        return found[0], None

    def net_of(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin, [])
        if len(nets) != 1:
            return None
        return nets[0]

    def kind(self, instance):
        cell_name = self.netlist.instances[instance][0]
        if cell_name == "=":
            return ("buffer", "A")
        return self.kinds[cell_name]

    def scan_flops(self):
        return [name for name in self.netlist.order
                if self.netlist.instances[name][0] != "="
                and (self.kinds[self.netlist.instances[name][0]] or ("",))[0] == "scan"]

    # The clock port behind a pin, through buffers, inverters and clock gates
    def clock_root(self, instance, pin, cache):
        net = self.net_of(instance, pin)
        inverted = False
        visited = []
        while True:
            if net is None:
                return None, inverted
            if net in cache:
                root, more = cache[net]
                inverted ^= more
                break
            visited.append((net, inverted))
            driver, _ = self.driver(net)
            if driver is None:
                root = None
                break
            if driver[0] == "port":
                root = driver[1]
                break
            kind = self.kind(driver[0])
            if kind is None:
                root = None
                break
            if kind[0] == "gate":
                cell = self.cells[self.netlist.instances[driver[0]][0]]
                net = self.net_of(driver[0], cell.gate_pins.get("clock_gate_clock_pin", "CLK"))
            elif kind[0] in ("buffer", "inverter"):
                inverted ^= kind[0] == "inverter"
                net = self.net_of(driver[0], kind[1])
            else:
                root = None
                break
            if len(visited) > 256:
                root = None
                break
        for seen, inverted_there in visited:
            cache[seen] = (root, inverted ^ inverted_there)
        return root, inverted


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def trace(design):
    ports = design.netlist.ports
    if "scan_in" not in ports or "scan_out" not in ports:
        raise TraceError("the netlist has no scan_in or scan_out port")
    scan_in_bits = ports["scan_in"][1] or []
    scan_out_bits = ports["scan_out"][1] or []
    if sorted(scan_in_bits) != sorted(scan_out_bits) or not scan_in_bits:
        raise TraceError("scan_in and scan_out differ in width")

    chains = []
    owner = {}
    clock_cache = {}
    for chain in sorted(scan_out_bits):
        record = {"chain": chain, "flops": [], "invert": False, "clock": "-", "errors": []}
        chains.append(record)
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            if net in seen:
                record["errors"].append(f"loop at net {net}")
                break
            seen.add(net)
            driver, problem = design.driver(net)
            if driver is None:
                record["errors"].append(problem)
                break
            if driver[0] == "port":
                if driver[1] != f"scan_in[{chain}]":
                    record["errors"].append(f"reaches port {driver[1]}")
                break
            instance, pin = driver
            kind = design.kind(instance)
            if kind is None or kind[0] == "gate":
                cell_name = design.netlist.instances[instance][0]
                record["errors"].append(f"net {net} is driven by {cell_name} {instance}")
                break
            if kind[0] == "scan":
                record["flops"].append(instance)
                record["invert"] ^= kind[1]
                if instance in owner:
                    record["errors"].append(f"{instance} is also on chain {owner[instance]}")
                    break
                owner[instance] = chain
                net = design.net_of(instance, "SI")
            else:
                record["invert"] ^= kind[0] == "inverter"
                net = design.net_of(instance, kind[1])
            if net is None:
                record["errors"].append(f"{instance} has an open input on the chain")
                break
        record["flops"].reverse()

        roots = {}
        for flop in record["flops"]:
            root, inverted = design.clock_root(flop, "CLK", clock_cache)
            key = (root or "?") + (" (falling)" if inverted else "")
            roots.setdefault(key, []).append(flop)
        if roots:
            record["clock"] = "/".join(sorted(roots))
        if len(roots) > 1 or "?" in record["clock"]:
            record["errors"].append(f"flops on more than one clock or an untraced clock: {record['clock']}")
        if not record["flops"] and not record["errors"]:
            record["errors"].append("no scan flop on the chain")
        if len(record["flops"]) > MAX_CHAIN_LENGTH:
            record["errors"].append(f"{len(record['flops'])} flops, above {MAX_CHAIN_LENGTH}")

    orphans = [flop for flop in design.scan_flops() if flop not in owner]
    return chains, orphans


def write_results(chains, orphans, table_path, hex_path):
    with open(table_path, "w") as table:
        table.write("# chain clock length invert first last errors\n")
        for record in chains:
            flops = record["flops"]
            table.write("{} {} {} {} {} {} {}\n".format(
                record["chain"], record["clock"].replace(" ", "_"), len(flops), int(record["invert"]),
                flops[0] if flops else "-", flops[-1] if flops else "-",
                "; ".join(record["errors"]) or "-"))
        for flop in orphans:
            table.write(f"# on no chain: {flop}\n")
    with open(hex_path, "w") as words:
        for record in chains:
            traced = 0 if record["errors"] else 1
            words.write(f"{traced << 31 | int(record['invert']) << 16 | len(record['flops']):08x}\n")


# ----------------------------------------------------------------------------
# Fault copies
# ----------------------------------------------------------------------------

# Each fault edits one pin connection in a copy of the netlist text
def make_fault(design, chains, kind):
    netlist = design.netlist
    by_chain = {record["chain"]: record for record in chains}
    for chain, needed in ((12, 100), (13, 50), (15, 200)):
        if chain not in by_chain or len(by_chain[chain]["flops"]) < needed:
            raise TraceError(f"chain {chain} is shorter than the {needed} flops a fault copy needs")
    if kind == "cut":
        victim = by_chain[12]["flops"][99]
        donor = by_chain[13]["flops"][49]
        pin = "SI"
        replacement = design.net_of(donor, "QN")
        text = f"SI of {victim} (chain 12, flop 100) moved to the QN net of {donor} (chain 13, flop 50)"
    elif kind == "enable":
        victim = by_chain[15]["flops"][199]
        pin = "SE"
        replacement = None
        text = f"SE of {victim} (chain 15, flop 200) tied low"
    else:
        raise TraceError(f"unknown fault {kind}")
    start, end = netlist.instances[victim][2][pin]
    bus_names = set(netlist.buses) | {name for name, (_, bits) in netlist.ports.items() if bits is not None}
    if replacement is None:
        written = "1'b0"
    elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", replacement) or replacement.split("[")[0] in bus_names:
        written = replacement
    else:
        written = "\\" + replacement + " "
    return netlist.text[:start] + written + netlist.text[end:], text


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--table", required=True)
    parser.add_argument("--hex", required=True)
    parser.add_argument("--fault", choices=("cut", "enable"))
    parser.add_argument("--fault-netlist")
    arguments = parser.parse_args()

    try:
        cells = {}
        for path in arguments.liberty:
            read_liberty(path, cells)
        design = Design(Netlist(arguments.netlist), cells)
        chains, orphans = trace(design)
        write_results(chains, orphans, arguments.table, arguments.hex)
        if arguments.fault:
            broken = [record["chain"] for record in chains if record["errors"]]
            if broken or orphans:
                raise TraceError("a fault copy needs a netlist whose chains trace clean")
            text, description = make_fault(design, chains, arguments.fault)
            with open(arguments.fault_netlist, "w") as handle:
                handle.write(text)
            print(f"fault {arguments.fault}: {description}")
    except (TraceError, OSError) as error:
        print(f"trace error: {error}")
        return 1

    for record in chains:
        status = "; ".join(record["errors"]) or "traced"
        print(f"chain {record['chain']:2d}  {record['clock']:<9} {len(record['flops']):5d} flops  "
              f"invert {int(record['invert'])}  {status}")
    print(f"scan flops: {len(design.scan_flops())}, on no chain: {len(orphans)}")
    for flop in orphans[:5]:
        print(f"  on no chain: {flop}")
    return 0 if not orphans and not any(record["errors"] for record in chains) else 3


if __name__ == "__main__":
    sys.exit(main())
