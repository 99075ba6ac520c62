#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Hand-off views read back against the layout
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

TOP = "sandbank_tr"
POWER_PINS = {"VDD", "VSS"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

def netlist_ports(path):
    """Bit names of the top module's ports, in file order, with directions."""
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;\s*$")
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{TOP}\s*\(", line) is not None
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    step = 1 if int(lsb) >= int(msb) else -1
                    for bit in range(int(msb), int(lsb) + step, step):
                        ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+[\\\w])", line):
                break
    if not ports:
        raise CheckError(f"{path}: no port declaration of module {TOP}")
    return ports


def bus_of(bit):
    match = re.match(r"^(\w+)\[(\d+)\]$", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        token = match.group(0)
        if not token.isspace() and not token.startswith("/*") and token != "\\\n":
            yield token, line
        line += token.count("\n")
        position = match.end()


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: ends inside a group")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise CheckError(f"{path} line {line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def statement(parent):
        name, line = take()
        token, _ = take()
        if token == ":":
            parts = []
            while tokens[index][0] != ";":
                parts.append(value(take()[0]))
            take(";")
            parent.attributes[name] = " ".join(parts)
            return
        if token != "(":
            raise CheckError(f"{path} line {line}: unparsed statement at {name!r}")
        args = []
        while tokens[index][0] != ")":
            token, _ = take()
            if token != ",":
                args.append(value(token))
        take(")")
        token, line = take()
        if token == ";":
            parent.complex.append((name, args))
        elif token == "{":
            group = Group(name, args, line)
            while tokens[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            raise CheckError(f"{path} line {line}: unparsed text after {name}(...)")

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def liberty_pins(cell):
    """{bit: (direction, [(related pin, timing type, [values])])}"""
    pins = {}

    def add(pin, inherited_direction):
        direction = pin.attributes.get("direction", inherited_direction)
        arcs = []
        for timing in pin.find("timing"):
            values = []
            for table in timing.groups:
                for name, args in table.complex:
                    if name == "values":
                        values += [float(number) for arg in args for number in arg.split(",") if number.strip()]
            arcs.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""), values))
        for name in pin.args:
            if name in pins:
                raise CheckError(f"pin {name} is declared twice")
            pins[name] = (direction, arcs)

    for pin in cell.find("pin"):
        add(pin, None)
    for bus in cell.find("bus"):
        if bus.find("timing"):
            raise CheckError(f"bus {bus.args} carries timing of its own, which this check does not read")
        members = bus.find("pin")
        if not members:
            raise CheckError(f"bus {bus.args} has no member pins")
        for pin in members:
            add(pin, bus.attributes.get("direction"))
    return pins


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------

def read_lef(path):
    macro = None
    pin = None
    section = None
    layer = None
    units = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]

            def fail():
                raise CheckError(f"{path} line {number}: unparsed line {line!r}")

            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and macro is None:
                continue
            if keyword == "UNITS" and macro is None:
                section = "units"
            elif section == "units":
                if keyword == "DATABASE" and words[1] == "MICRONS":
                    units = int(words[2])
                elif line == "END UNITS":
                    section = None
                else:
                    fail()
            elif keyword == "MACRO":
                macro = {"name": words[1], "foreign": None, "size": None, "pins": {}, "class": None}
            elif keyword == "END" and len(words) == 2 and macro and words[1] == macro["name"] and pin is None:
                section = "done"
            elif line == "END LIBRARY":
                pass
            elif macro is None or section == "done":
                fail()
            elif pin is not None:
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    pin[keyword.lower()] = words[1]
                elif keyword == "PORT":
                    section = "port"
                elif keyword == "LAYER" and section == "port":
                    layer = words[1]
                elif keyword == "RECT" and section == "port":
                    if layer is None or len(words) != 5:
                        fail()
                    pin["rects"].append((layer, tuple(float(word) for word in words[1:5])))
                elif keyword == "END" and len(words) == 1 and section == "port":
                    section = None
                    layer = None
                elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                else:
                    fail()
            elif section == "obs":
                if line == "END":
                    section = None
                elif keyword not in ("LAYER", "RECT", "POLYGON"):
                    fail()
            elif keyword == "FOREIGN":
                macro["foreign"] = words[1]
            elif keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN" and [float(word) for word in words[1:]] == [0.0, 0.0]:
                pass
            elif keyword in ("SYMMETRY", "SITE"):
                macro[keyword.lower()] = words[1:]
            elif keyword == "PIN":
                if words[1] in macro["pins"]:
                    fail()
                pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            elif keyword == "OBS":
                section = "obs"
            else:
                fail()
    if macro is None or macro["size"] is None:
        raise CheckError(f"{path}: no MACRO with a SIZE")
    if pin is not None or section not in ("done", None):
        raise CheckError(f"{path}: ends inside PIN or MACRO")
    macro["units"] = units
    return macro


# ----------------------------------------------------------------------------
# Database dump (check_views_db.tcl)
# ----------------------------------------------------------------------------

def read_db_dump(path):
    die = None
    ports = {}
    closed = False
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "die" and len(words) == 5:
                die = tuple(float(word) for word in words[1:])
            elif words[0] == "port" and len(words) == 9:
                name, direction, use, layer = words[1:5]
                entry = ports.setdefault(name, {"direction": direction, "use": use, "boxes": []})
                if layer != "-":
                    entry["boxes"].append((layer, tuple(float(word) for word in words[5:9])))
            elif words[0] == "end" and len(words) == 2:
                if int(words[1]) != len(ports):
                    raise CheckError(f"{path}: {len(ports)} ports read, the dump says {words[1]}")
                closed = True
            else:
                raise CheckError(f"{path} line {number}: unparsed line {line.strip()!r}")
    if die is None or not closed:
        raise CheckError(f"{path}: no die line or no end line, the dump stopped early")
    return die, ports


# ----------------------------------------------------------------------------
# Layout check
# ----------------------------------------------------------------------------

def planned_side(port):
    base, _ = bus_of(port)
    if re.match(r"^(lane\d_data|lane\d_strobe|lclk\d|rst_lane\d_n)$", base):
        return "west"
    if base.startswith(("sym_", "out_")):
        return "east"
    if base == "pll_phase":
        return "north"
    return "south"


def layer_map(lyt):
    text = Path(lyt).read_text()
    entries = re.findall(r"'(\w+(?:\.\w+)?) : (\d+)/(\d+)'", text)
    if not entries:
        raise CheckError(f"{lyt}: no layer map found")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def same(a, b, tolerance):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def check_layout(args, say):
    import klayout.db as kdb

    misses = []

    def miss(text):
        misses.append(text)
        say(f"  miss: {text}")

    netlist = netlist_ports(args.netlist)
    macro = read_lef(args.lef)
    die, db_ports = read_db_dump(args.db_dump)
    layers = layer_map(args.lyt)
    lef_tolerance = 1.0 / (macro["units"] or 1000) / 2

    # Names and outline
    say(f"netlist ports {len(netlist)}, LEF pins {len(macro['pins'])}, database ports {len(db_ports)}")
    if macro["name"] != TOP or macro["foreign"] != TOP:
        miss(f"LEF macro {macro['name']}, foreign {macro['foreign']}, expected {TOP}")
    if macro["class"] != "BLOCK":
        miss(f"LEF class {macro['class']}, expected BLOCK")
    if die[0] != 0 or die[1] != 0:
        miss(f"database die starts at ({die[0]}, {die[1]}), not at the origin of the abstract")
    die_size = (die[2] - die[0], die[3] - die[1])
    say(f"die {die_size[0]:.3f} x {die_size[1]:.3f} um, LEF SIZE {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um")
    if not same(die_size, macro["size"], lef_tolerance):
        miss(f"LEF SIZE {macro['size']} differs from the die {die_size}")

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        miss(f"GDS top cells {tops}, expected [{TOP}]")
    top = layout.cell(TOP)
    if top is None:
        raise CheckError(f"{args.gds}: no cell {TOP}")
    gds_tolerance = layout.dbu / 2 + 1e-9
    box = top.dbbox()
    gds_box = (box.left, box.bottom, box.right, box.top)
    say(f"GDS bounding box ({gds_box[0]:.3f}, {gds_box[1]:.3f}) ({gds_box[2]:.3f}, {gds_box[3]:.3f})")
    if not same(gds_box, die, gds_tolerance):
        miss(f"GDS bounding box {gds_box} differs from the die {die}")
    boundary_index = layout.find_layer(*layers["DIEAREA"])
    boundaries = [] if boundary_index is None else [shape.dbbox() for shape in top.shapes(boundary_index).each()]
    if len(boundaries) != 1:
        miss(f"GDS has {len(boundaries)} die boundary shapes on {layers['DIEAREA']}, expected 1")
    elif not same((boundaries[0].left, boundaries[0].bottom, boundaries[0].right, boundaries[0].top), die, gds_tolerance):
        miss(f"GDS die boundary {boundaries[0]} differs from the die {die}")

    # Port lists
    lef_signals = {name for name, pin in macro["pins"].items() if name not in POWER_PINS}
    db_signals = {name for name, port in db_ports.items() if port["use"] not in ("POWER", "GROUND")}
    labels = {}
    pin_shapes = {}
    for metal in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"):
        label_index = layout.find_layer(*layers[f"{metal}.LABEL"])
        if label_index is not None:
            for shape in top.shapes(label_index).each():
                if shape.is_text():
                    point = shape.dtext.trans.disp
                    labels.setdefault(shape.text_string, []).append((metal, point.x, point.y))
        pin_index = layout.find_layer(*layers[f"{metal}.PIN"])
        if pin_index is not None:
            pin_shapes[metal] = kdb.Region(top.shapes(pin_index))
    gds_signals = set(labels) - POWER_PINS
    for source, names in (("LEF", lef_signals), ("database", db_signals), ("GDS labels", gds_signals)):
        missing = sorted(set(netlist) - names)
        extra = sorted(names - set(netlist))
        if missing:
            miss(f"{len(missing)} netlist ports missing from the {source}: {' '.join(missing[:8])}")
        if extra:
            miss(f"{len(extra)} {source} pins not in the netlist: {' '.join(extra[:8])}")

    # Each pin on its edge and layer, in the database and in the GDS
    width, height = macro["size"]
    planned_layer = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}
    counts = {"west": 0, "east": 0, "north": 0, "south": 0}
    dbu = layout.dbu
    for name in sorted(lef_signals & set(netlist)):
        pin = macro["pins"][name]
        if pin["direction"] is None or pin["direction"].lower() != netlist[name]:
            miss(f"{name}: LEF direction {pin['direction']}, netlist {netlist[name]}")
        if len(pin["rects"]) != 1:
            miss(f"{name}: {len(pin['rects'])} LEF shapes, expected 1")
            continue
        layer, (x0, y0, x1, y1) = pin["rects"][0]
        edges = [side for side, touches in (("west", abs(x0) <= lef_tolerance),
                                             ("east", abs(x1 - width) <= lef_tolerance),
                                             ("south", abs(y0) <= lef_tolerance),
                                             ("north", abs(y1 - height) <= lef_tolerance)) if touches]
        if len(edges) != 1:
            miss(f"{name}: LEF shape ({x0}, {y0}) ({x1}, {y1}) touches edges {edges or 'none'}")
            continue
        side = edges[0]
        counts[side] += 1
        if side != planned_side(name):
            miss(f"{name}: on the {side} edge, planned {planned_side(name)}")
        if layer != planned_layer[side]:
            miss(f"{name}: on {layer} at the {side} edge, planned {planned_layer[side]}")
        boxes = db_ports.get(name, {"boxes": []})["boxes"]
        if not any(box_layer == layer and same(box, (x0, y0, x1, y1), lef_tolerance) for box_layer, box in boxes):
            miss(f"{name}: LEF shape {layer} ({x0}, {y0}) ({x1}, {y1}) is not a database pin shape {boxes}")
        placed = [label for label in labels.get(name, [])
                  if label[0] == layer and x0 - gds_tolerance <= label[1] <= x1 + gds_tolerance
                  and y0 - gds_tolerance <= label[2] <= y1 + gds_tolerance]
        if not placed:
            miss(f"{name}: no GDS label on {layer} inside the LEF shape, labels {labels.get(name, [])}")
        lef_box = kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))
        region = pin_shapes.get(layer)
        if region is None or not any(shape.bbox() == lef_box for shape in region.interacting(kdb.Region(lef_box)).each()):
            miss(f"{name}: no GDS pin shape on {layer} equal to the LEF shape")
    say("pins per edge: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    return misses


# ----------------------------------------------------------------------------
# Timing comparison
# ----------------------------------------------------------------------------

GROUPS = (
    ("lane data",   r"^lane\d_data\["),
    ("lane strobe", r"^lane\d_strobe$"),
    ("symbols",     r"^sym_"),
    ("pll_phase",   r"^pll_phase\["),
    ("out_data",    r"^out_"),
    ("APB",         r"^apb_"),
    ("scan",        r"^scan_(in|out)\["),
    ("resets",      r"^rst_"),
)
KINDS = ("setup", "hold", "c2q_max", "c2q_min", "in2out_max", "in2out_min")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_table(path, side, mode, corner):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != f"side {side} mode {mode} corner {corner}":
        raise CheckError(f"{path}: header {lines[:1]}, expected side {side} mode {mode} corner {corner}")
    figures = {}
    clocks = set()
    untimed = set()
    closed = False
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words[:1] == ["figure"] and len(words) == 7 and words[2] in KINDS:
            figures[(words[1], words[2])] = {"value": float(words[3]), "sram": words[4] == "1",
                                             "clock": words[5], "end": words[6]}
        elif words[:1] == ["clock"] and len(words) == 2:
            clocks.add(words[1])
        elif words[:1] == ["untimed"] and len(words) == 2:
            untimed.add(words[1])
        elif words[:1] == ["end"] and len(words) == 2 and number == len(lines):
            closed = int(words[1]) == len(figures)
        else:
            raise CheckError(f"{path} line {number}: unparsed line {line!r}")
    if not closed:
        raise CheckError(f"{path}: no closing line with the figure count, the session stopped early")
    return figures, clocks, untimed


def platform_header(corner):
    pattern = f"asap7sc7p5t_SEQ_RVT_{corner.upper()}_nldm_*.lib"
    files = sorted(Path(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM").glob(pattern))
    if len(files) != 1:
        raise CheckError(f"expected one platform library {pattern}, found {len(files)}")
    text = files[0].read_text()[:20000]
    header = {}
    for key in ("nom_voltage", "nom_temperature", "time_unit"):
        match = re.search(rf"\b{key}\s*:\s*\"?([^;\"]+)\"?\s*;", text)
        if not match:
            raise CheckError(f"{files[0]}: no {key}")
        header[key] = match.group(1).strip()
    return header


def check_model_library(path, mode, corner, netlist, flat, say, miss):
    library = read_liberty(path)
    name = library.args[0] if library.args else ""
    if name != f"{TOP}_{mode}_{corner}":
        miss(f"{path}: library {name}, expected {TOP}_{mode}_{corner}")
    reference = platform_header(corner)
    for key in ("nom_voltage", "nom_temperature"):
        if float(library.attributes.get(key, "nan")) != float(reference[key]):
            miss(f"{path}: {key} {library.attributes.get(key)}, the platform's {corner.upper()} libraries have {reference[key]}")
    if library.attributes.get("time_unit") != "1ps":
        miss(f"{path}: time unit {library.attributes.get('time_unit')}, expected 1ps")
    cells = library.find("cell")
    if [cell.args for cell in cells] != [[TOP]]:
        miss(f"{path}: cells {[cell.args for cell in cells]}, expected [{TOP}]")
        return
    pins = liberty_pins(cells[0])
    missing = sorted(set(netlist) - set(pins))
    extra = sorted(set(pins) - set(netlist))
    if missing:
        miss(f"{path}: {len(missing)} ports missing from the model: {' '.join(missing[:8])}")
    # The database's power ports come out as plain pins without timing. They
    # are noted, not failed, because they change no figure.
    power = [name for name in extra if name in POWER_PINS and not pins[name][1]]
    if power:
        say(f"note: power ports {' '.join(power)} are plain {pins[power[0]][0]} pins in the model, not pg_pin")
        extra = [name for name in extra if name not in power]
    if extra:
        miss(f"{path}: {len(extra)} model pins not in the netlist: {' '.join(extra[:8])}")
    wrong = [port for port in set(netlist) & set(pins) if pins[port][0] != netlist[port]]
    if wrong:
        miss(f"{path}: {len(wrong)} pins with another direction than the netlist: {' '.join(sorted(wrong)[:8])}")
    arcs_needed = {"setup": "setup_rising", "hold": "hold_rising", "c2q_max": "rising_edge"}
    related_outputs = {}
    for pin, (_, arcs) in pins.items():
        for related, timing_type, _ in arcs:
            if timing_type == "combinational":
                related_outputs.setdefault(related, set()).add(pin)
    lacking = []
    for (port, kind), figure in flat.items():
        if port not in pins:
            continue
        if kind in arcs_needed and arcs_needed[kind] not in {arc[1] for arc in pins[port][1]}:
            lacking.append(f"{port} ({arcs_needed[kind]})")
        if kind == "in2out_max" and figure["end"] not in related_outputs.get(port, set()):
            lacking.append(f"{port} (combinational to {figure['end']})")
    if lacking:
        miss(f"{path}: {len(lacking)} arcs timed flat but absent from the model: {' '.join(sorted(lacking)[:8])}")
    say(f"{Path(path).name}: {len(pins)} pins, {sum(len(pin[1]) for pin in pins.values())} timing groups")
    return pins


def write_wrapper(library_path, netlist, out_dir):
    """Netlist that instantiates the model with the block's own port names,
    and the scan port budgets on the clocks that the model relates them to."""
    buses = {}
    for bit, direction in netlist.items():
        base, index = bus_of(bit)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    lines = [f"// Generated by scripts/check_views.py: the model of {TOP} in a wrapper",
             "module sandbank_tr_wrapper (" + ", ".join(buses) + ");"]
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  {TOP} u_block (" + ", ".join(f".{base}({base})" for base in buses) + ");")
    lines.append("endmodule")
    (out_dir / "wrapper.v").write_text("\n".join(lines) + "\n")

    # The chain registers are inside the model, where the scan port
    # constraints cannot find them.
    pins = liberty_pins(read_liberty(library_path).find("cell")[0])
    budgets = ["# Generated by scripts/check_views.py: scan port budgets on the model's clocks"]
    for bit, direction in netlist.items():
        if not re.match(r"^scan_(in|out)\[", bit) or bit not in pins:
            continue
        wanted = "setup_rising" if direction == "input" else "rising_edge"
        clocks = sorted({arc[0] for arc in pins[bit][1] if arc[1] == wanted})
        if len(clocks) != 1:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        budgets.append(f"{command} -clock {clocks[0]} -max 300.0 [get_ports {{{bit}}}]")
        budgets.append(f"{command} -clock {clocks[0]} -min 0.0 [get_ports {{{bit}}}]")
    (out_dir / "budgets.tcl").write_text("\n".join(budgets) + "\n")


def check_timing(args, say):
    misses = []

    def miss(text):
        misses.append(text)
        say(f"  miss: {text}")

    netlist = netlist_ports(args.netlist)
    tables = Path(args.tables)
    say("Port figures in ps from the clock edge at the block's clock pin, worst port of each group.")
    say("model: the Liberty model in a wrapper, flat: the routed netlist with its parasitics, both")
    say(f"under the mode's constraints. A port fails when the two differ by more than {args.tolerance:g} ps.")
    say("Reset pins are bounded by a maximum delay without clock latency and have no hold check, so")
    say("neither side gives them a check figure and they are not compared.")
    for mode in ("func", "shift"):
        for corner in ("ss", "ff"):
            say(f"")
            say(f"Mode {mode}, corner {corner}")
            try:
                flat, flat_clocks, flat_untimed = read_table(tables / f"flat_{mode}_{corner}.txt", "flat", mode, corner)
            except (CheckError, OSError) as error:
                miss(str(error))
                flat = {}
            try:
                check_model_library(Path(args.views) / f"{TOP}_{mode}_{corner}.lib", mode, corner, netlist,
                                    flat, say, miss)
                model, model_clocks, model_untimed = read_table(tables / f"model_{mode}_{corner}.txt", "model", mode, corner)
            except (CheckError, OSError) as error:
                miss(str(error))
                continue
            if not flat:
                continue
            if flat_clocks != model_clocks:
                miss(f"clock ports differ: flat {sorted(flat_clocks)}, model {sorted(model_clocks)}")
            say(f"flat untimed: {' '.join(sorted(flat_untimed)) or 'none'}")
            say(f"model untimed: {' '.join(sorted(model_untimed)) or 'none'}")

            only_flat = sorted(set(flat) - set(model))
            only_model = sorted(set(model) - set(flat))
            for keys, where in ((only_flat, "flat only"), (only_model, "model only")):
                if keys:
                    miss(f"{len(keys)} figures {where}: " + " ".join(f"{port}:{kind}" for port, kind in keys[:8]))

            say(f"{'group':<12} {'figure':<10} {'ports':>5} {'model':>9} {'flat':>9} {'diff':>8} "
                f"{'worst port diff':>15}  port")
            for group, _ in GROUPS + (("other", None),):
                for kind in KINDS:
                    keys = [key for key in set(flat) & set(model) if key[1] == kind and group_of(key[0]) == group]
                    if not keys:
                        continue
                    pick = min if kind.endswith("_min") else max
                    model_worst = pick(model[key]["value"] for key in keys)
                    flat_worst = pick(flat[key]["value"] for key in keys)
                    worst_key = max(keys, key=lambda key: abs(model[key]["value"] - flat[key]["value"]))
                    port_diff = model[worst_key]["value"] - flat[worst_key]["value"]
                    sram = sum(flat[key]["sram"] for key in keys)
                    mark = f" ({sram} through SRAM, estimate)" if sram else ""
                    say(f"{group:<12} {kind:<10} {len(keys):>5} {model_worst:>9.1f} {flat_worst:>9.1f} "
                        f"{model_worst - flat_worst:>8.1f} {port_diff:>15.1f}  {worst_key[0]}{mark}")
                    over = [key for key in keys if abs(model[key]["value"] - flat[key]["value"]) > args.tolerance]
                    if over:
                        miss(f"{group} {kind}: {len(over)} of {len(keys)} ports differ by more than "
                             f"{args.tolerance:g} ps, worst {worst_key[0]} model {model[worst_key]['value']:.1f} "
                             f"flat {flat[worst_key]['value']:.1f}")
    return misses


# ----------------------------------------------------------------------------
# Faulty copy of the views
# ----------------------------------------------------------------------------

def block_span(text, start):
    """End of the brace group whose header begins at start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("unbalanced braces")


def pin_span(text, pin):
    header = f'pin("{pin}")'
    if text.count(header) != 1:
        raise CheckError(f"{header} found {text.count(header)} times")
    start = text.index(header)
    return start, block_span(text, start)


def write_faults(views, out):
    """Copies the views with one fault each in the LEF and three Liberty files."""
    views, out = Path(views), Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("final.gds", "final.v", "final.spef", f"{TOP}_shift_ss.lib"):
        link = out / name
        if link.exists() or link.is_symlink():
            link.unlink()
        link.symlink_to((views / name).resolve())
    faults = []

    # A north pin moved 1 um into the block
    lef = (views / f"{TOP}.lef").read_text()
    pin = "pll_phase[0]"
    start = lef.index(f"  PIN {pin}\n")
    end = lef.index(f"  END {pin}\n", start)
    match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef[start:end])
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    moved = f"RECT  {x0:g} {y0 - 1:g} {x1:g} {y1 - 1:g} ;"
    lef = lef[:start] + lef[start:end].replace(match.group(0), moved) + lef[end:]
    (out / f"{TOP}.lef").write_text(lef)
    faults.append(f"fault layout {pin} LEF shape moved 1 um off the north edge")

    # The setup arc of one symbol input removed
    text = (views / f"{TOP}_func_ss.lib").read_text()
    pin = "sym_soft[0]"
    start, end = pin_span(text, pin)
    body = text[start:end]
    setup = body.index("timing_type : setup_rising;")
    group = body.rindex("timing()", 0, setup)
    body = body[:group] + body[block_span(body, group):]
    (out / f"{TOP}_func_ss.lib").write_text(text[:start] + body + text[end:])
    faults.append(f"fault timing {pin} setup arc removed from the func SS model")

    # One output renamed
    text = (views / f"{TOP}_func_ff.lib").read_text()
    pin = "out_valid"
    pin_span(text, pin)
    (out / f"{TOP}_func_ff.lib").write_text(text.replace(f'pin("{pin}")', f'pin("{pin}_q")'))
    faults.append(f"fault timing {pin} renamed {pin}_q in the func FF model")

    # One clock-to-output made 50 ps slower, in its late arc and in the
    # min-delay twin of that arc
    text = (views / f"{TOP}_shift_ff.lib").read_text()
    pin = "pll_phase[0]"
    start, end = pin_span(text, pin)

    def slower(match):
        numbers = ",".join(f"{float(value) + 50:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{numbers}")'

    body, count = re.subn(r'(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                          slower, text[start:end])
    if count != 4:
        raise CheckError(f"{pin}: {count} delay tables found, expected 4")
    (out / f"{TOP}_shift_ff.lib").write_text(text[:start] + body + text[end:])
    faults.append(f"fault timing {pin} clock-to-output 50 ps slower in the shift FF model")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--db-dump", required=True)
    layout.add_argument("--lyt", required=True)
    layout.add_argument("--report", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--lib", required=True)
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--views", required=True)
    timing.add_argument("--tables", required=True)
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--tolerance", type=float, default=10.0)
    timing.add_argument("--report", required=True)
    fault = commands.add_parser("fault")
    fault.add_argument("--views", required=True)
    fault.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "fault":
        for line in write_faults(args.views, args.out):
            print(line)
        return 0

    if args.command == "wrapper":
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_wrapper(args.lib, netlist_ports(args.netlist), out)
        return 0

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # The report holds FAIL until the verdict, so that a crash leaves no pass.
    report.write_text(f"{args.command} check stopped before its verdict\nFAIL\n")
    try:
        misses = check_layout(args, say) if args.command == "layout" else check_timing(args, say)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        misses = [f"check stopped: {error}"]
        say(f"  miss: {misses[0]}")
    verdict = "PASS" if not misses else "FAIL"
    say("")
    say(f"{len(misses)} misses")
    say(verdict)
    report.write_text("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
