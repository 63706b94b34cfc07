#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import math
import os
import re
import sys
import time

PARTS = ["clock", "register", "logic", "macro", "pad"]
SIGNOFF_GROUP = {"clock": "clock", "sequential": "register", "combinational": "logic", "macro": "macro", "pad": "pad"}
KINDS = ["internal", "switching", "leakage"]

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
PAD_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner$|bondpad_)")
PAD_NAME = re.compile(r"^(u_pad_|IO_BOND_|IO_FILL_|IO_CORNER_)")
SPARE_NAME = re.compile(r"^spare_")

# Names that the synthesis and the layout tools make up
NUMBERED = re.compile(
    r"^(_\d+_|ANTENNA_\d+|FILLER_[\d_]+|TAP_[\d_]+|PHY_EDGE_ROW_\w+"
    r"|(clkbuf|clkload|clkinv|clkgate|cts|delaybuf|hold|rebuffer|split|fanout|load_slew|max_cap|max_length"
    r"|wire|remap|input|output|place|clone|repair_\w+|tie|buffer)_?\S*\d\S*)$")

TOLERANCE_RELATIVE = 1e-3
TOLERANCE_MW = 1e-3


class Refusal(Exception):
    pass


def strip_escapes(name):
    return name.replace("\\", "")


# LIBERTY

LIBERTY_ITEM = re.compile(
    r'([\w.]+)\s*\(([^)]*)\)\s*\{'
    r'|(\})'
    r'|([\w.]+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;'
    r'|([\w.]+)\s*\(([^)]*)\)\s*;', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name: direction
        self.functions = {}     # output pin: expression
        self.clock_pins = set()
        self.sequential = False
        self.statetable = False
        self.clock_gate = False


def read_liberty(path, cells):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    groups = 0
    for match in LIBERTY_ITEM.finditer(text):
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                groups += 1
                cell = Cell(name) if name not in cells else None
                if cell:
                    cells[name] = cell
            elif cell and len(stack) >= 2 and stack[-2][0] == "cell":
                if kind in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                elif kind == "statetable":
                    cell.statetable = True
        elif match.group(3):
            if stack and stack.pop()[0] == "cell":
                cell = None
        elif match.group(4) and cell and stack:
            attribute, value = match.group(4), match.group(5).strip().strip('"')
            kind, name = stack[-1]
            owner = stack[-2][0] if len(stack) >= 2 else None
            if kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif kind in ("pin", "bus", "bundle") and owner in ("cell", "bus", "bundle"):
                if attribute == "direction":
                    cell.pins[name] = value
                elif attribute in ("function", "state_function"):
                    cell.functions[name] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(name)
    if stack:
        raise Refusal(f"{path}: the braces do not close, the file is cut short")
    if not groups:
        raise Refusal(f"{path}: no cell was read")


# LIBERTY FUNCTIONS

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    names = []
    at = [0]

    def peek():
        return tokens[at[0]] if at[0] < len(tokens) else None

    def take():
        if at[0] >= len(tokens):
            raise ValueError(f"the function {text!r} ends early")
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(1^{primary()})"
        elif token == "(":
            result = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise ValueError(f"cannot read the function {text!r}")
        while peek() == "'":
            take()
            result = f"(1^{result})"
        return result

    def xor():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result}^{primary()})"
        return result

    def conjunction():
        result = xor()
        while peek() is not None and peek() not in ("|", "+", ")"):
            if peek() in ("&", "*"):
                take()
            result = f"({result}&{xor()})"
        return result

    def expression():
        result = conjunction()
        while peek() in ("|", "+"):
            take()
            result = f"({result}|{conjunction()})"
        return result

    body = expression()
    if at[0] != len(tokens):
        raise ValueError(f"cannot read the function {text!r}")
    return names, eval(f"lambda v: {body}")


class Function:
    def __init__(self, text):
        self.inputs, self.evaluate = compile_function(text)
        self.cache = {}


    def settle(self, known):
        """The constant value of the output, or None, given {input: 0/1} for some inputs."""
        key = ("value", tuple(known.get(name) for name in self.inputs))
        if key not in self.cache:
            free = [index for index, name in enumerate(self.inputs) if name not in known]
            values = set()
            for choice in itertools.product((0, 1), repeat=len(free)):
                vector = [known.get(name, 0) for name in self.inputs]
                for index, bit in zip(free, choice):
                    vector[index] = bit
                values.add(self.evaluate(vector) & 1)
                if len(values) > 1:
                    break
            self.cache[key] = values.pop() if len(values) == 1 else None
        return self.cache[key]

    def depends(self, pin, known):
        """Whether the output still follows pin once the known inputs hold their constants."""
        if pin not in self.inputs:
            return False
        key = ("sense", pin, tuple(known.get(name) for name in self.inputs))
        if key not in self.cache:
            target = self.inputs.index(pin)
            free = [index for index, name in enumerate(self.inputs) if name not in known and index != target]
            result = False
            for choice in itertools.product((0, 1), repeat=len(free)):
                vector = [known.get(name, 0) for name in self.inputs]
                for index, bit in zip(free, choice):
                    vector[index] = bit
                vector[target] = 0
                low = self.evaluate(vector) & 1
                vector[target] = 1
                if low != self.evaluate(vector) & 1:
                    result = True
                    break
            self.cache[key] = result
        return self.cache[key]


class Functions(dict):
    def __missing__(self, key):
        cell, pin = key
        try:
            self[key] = Function(cell.functions[pin])
        except (ValueError, IndexError, SyntaxError):
            raise Refusal(f"the Liberty function of {cell.name} pin {pin} cannot be read: {cell.functions[pin]!r}")
        return self[key]


# NETLIST

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\da-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}         # bit name: direction
        self.widths = {}        # bus name: list of bit names
        self.instances = {}     # name: (cell, [(pin, [net, ...]), ...])
        self.aliases = []       # (net, net) from assign


def constant_bits(token):
    size, rest = token.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * int(size)
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(size)))]


def read_netlist(path, top_name=None):
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"(?<![\\\w])//[^\n]*", " ", text)
    text = re.sub(r"(?<![\\\w])/\*.*?\*/", " ", text, flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    modules = []
    index = 0
    count = len(tokens)

    def fail(message):
        raise Refusal(f"{path}: {message} (near token {index} of {count}: {' '.join(tokens[index:index + 6])!r})")

    def expect(token):
        nonlocal index
        if index >= count or tokens[index] != token:
            fail(f"expected {token!r}")
        index += 1

    def name_at():
        nonlocal index
        if index >= count:
            fail("the file ends early")
        token = tokens[index]
        if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
            fail("expected a name")
        index += 1
        return strip_escapes(token)

    def bits(netlist):
        nonlocal index
        token = tokens[index]
        if token == "{":
            index += 1
            result = []
            while True:
                result += bits(netlist)
                if tokens[index] == ",":
                    index += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            index += 1
            return constant_bits(token)
        name = name_at()
        if index < count and tokens[index] == "[":
            index += 1
            high = int(tokens[index])
            index += 1
            low = high
            if tokens[index] == ":":
                low = int(tokens[index + 1])
                index += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return list(netlist.widths.get(name, [name]))

    def declaration(netlist, direction):
        nonlocal index
        span = None
        if tokens[index] == "[":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            if tokens[index + 2] != ":" or tokens[index + 4] != "]":
                fail("cannot read a range")
            span = (high, low)
            index += 5
        while True:
            name = name_at()
            if span:
                step = -1 if span[0] >= span[1] else 1
                netlist.widths[name] = [f"{name}[{bit}]" for bit in range(span[0], span[1] + step, step)]
            if direction:
                for bit in netlist.widths.get(name, [name]) if span else [name]:
                    netlist.ports[bit] = direction
            if tokens[index] == ",":
                index += 1
                continue
            expect(";")
            return

    def parse():
        nonlocal index
        while index < count:
            if tokens[index] != "module":
                fail("expected a module")
            index += 1
            netlist = Netlist()
            netlist.top = name_at()
            modules.append(netlist)
            if tokens[index] == "(":
                while tokens[index] != ")":
                    index += 1
                index += 1
            expect(";")
            while index < count and tokens[index] != "endmodule":
                token = tokens[index]
                if token in ("input", "output", "inout"):
                    index += 1
                    if tokens[index] in ("wire", "logic"):
                        index += 1
                    declaration(netlist, token)
                elif token in ("wire", "tri", "supply0", "supply1", "wand", "wor"):
                    index += 1
                    declaration(netlist, None)
                elif token == "assign":
                    index += 1
                    left = bits(netlist)
                    expect("=")
                    right = bits(netlist)
                    expect(";")
                    if len(left) != len(right):
                        fail("an assign joins buses of different widths")
                    netlist.aliases += list(zip(left, right))
                else:
                    cell = name_at()
                    if tokens[index] == "#":
                        fail("parameters on a cell are not expected in a final netlist")
                    instance = name_at()
                    expect("(")
                    pins = []
                    while tokens[index] != ")":
                        if tokens[index] != ".":
                            fail("only named connections are read")
                        index += 1
                        pin = name_at()
                        expect("(")
                        nets = [] if tokens[index] == ")" else bits(netlist)
                        expect(")")
                        pins.append((pin, nets))
                        if tokens[index] == ",":
                            index += 1
                    expect(")")
                    expect(";")
                    if instance in netlist.instances:
                        fail(f"the instance {instance} appears twice")
                    netlist.instances[instance] = (cell, pins)
            expect("endmodule")

    try:
        parse()
    except (IndexError, ValueError):
        fail("the netlist ends early or holds a range that cannot be read")

    if not modules:
        raise Refusal(f"{path}: no module")
    chosen = [module for module in modules if module.top == top_name] if top_name else modules[-1:]
    if not chosen:
        raise Refusal(f"{path}: no module {top_name}")
    module = chosen[0]
    others = {other.top for other in modules}
    if nested := sorted({cell for cell, _ in module.instances.values() if cell in others}):
        raise Refusal(f"{path}: the netlist is not flat, {module.top} holds the modules {', '.join(nested[:5])}")
    return module


# DEF

def read_def(path, wanted):
    """The components of the layout, and the nets on the pins of the wanted instances."""
    try:
        text = open(path, errors="replace").read()
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        raise Refusal(f"{path}: no COMPONENTS section")
    components = {strip_escapes(name): cell for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M)}
    declared = int(re.match(r"\nCOMPONENTS (\d+)", text[start:])[1])
    if declared != len(components):
        raise Refusal(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    connections = collections.defaultdict(list)
    if wanted:
        start, end = text.find("\nNETS "), text.find("\nEND NETS")
        if start < 0 or end < 0:
            raise Refusal(f"{path}: no NETS section")
        for match in re.finditer(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", text[start:end], re.M):
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                instance = strip_escapes(instance)
                if instance in wanted:
                    connections[instance].append((pin, strip_escapes(match.group(1))))
    return components, connections


# SIGN-OFF FILES

def read_instances(path):
    try:
        lines = open(path, errors="replace").read().split("\n")
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if lines[0].split("\t") != header:
        raise Refusal(f"{path}: line 1 is {lines[0][:80]!r}, expected the header {' '.join(header)}")
    if lines[-1] != "":
        raise Refusal(f"{path}: the last line has no line end, the file is cut short")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            watts = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError
        except ValueError:
            raise Refusal(f"{path}:{number}: cannot read {line[:100]!r}")
        if abs(sum(watts[:3]) - watts[3]) > 1e-6 * abs(watts[3]) + 1e-15:
            raise Refusal(f"{path}:{number}: the internal, switching and leakage power do not add up to the total")
        if fields[0] in rows:
            raise Refusal(f"{path}:{number}: {fields[0]} appears twice")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        raise Refusal(f"{path}: no instance")
    return rows


def read_report(path):
    try:
        report = json.load(open(path))
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    except ValueError as error:
        raise Refusal(f"{path}: {error}")
    figures = report.get("figures", report) if isinstance(report, dict) else {}
    wanted = ["power_mw"] + [f"{group}_power_mw" for group in SIGNOFF_GROUP] + [f"{kind}_power_mw" for kind in KINDS]
    missing = [name for name in wanted[:6] if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Refusal(f"{path}: no figure {', '.join(missing)}")
    return report, {name: figures[name] for name in wanted if isinstance(figures.get(name), (int, float))}


def read_sdc(path):
    try:
        text = open(path).read().replace("\\\n", " ")
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    sources, source_pins, constants = set(), set(), {}
    for line in text.splitlines():
        line = line.strip()
        if line.startswith(("create_clock", "create_generated_clock")):
            target = re.sub(r"-source\s+\[[^\]]*\]", " ", line)
            for kind, names in re.findall(r"get_(ports|pins)\s+(\{[^}]*\}|\S+?)\]", target):
                for name in names.strip("{}").split():
                    if kind == "pins":
                        source_pins.add(strip_escapes(name))
                    elif line.startswith("create_clock"):
                        sources.add(strip_escapes(name))
        elif line.startswith("set_case_analysis"):
            match = re.match(r"set_case_analysis\s+(\S+)\s+(.*)", line)
            value = {"0": 0, "zero": 0, "1": 1, "one": 1}.get(match[1]) if match else None
            if value is None:
                raise Refusal(f"{path}: cannot read {line[:100]!r}")
            for kind, names in re.findall(r"get_(ports|pins)\s+(\{[^}]*\}|\S+?)\]", match[2]):
                for name in names.strip("{}").split():
                    constants[(kind, strip_escapes(name))] = value
        elif re.match(r"set_(disable_timing|clock_sense|sense)\b", line):
            raise Refusal(f"{path}: {line.split()[0]} is not modelled here")
    if not sources and not source_pins:
        raise Refusal(f"{path}: no clock is created on a port or pin")
    return sources, source_pins, constants


def beside(path, *parts):
    return os.path.join(os.path.dirname(os.path.abspath(path)), *parts)


def liberty_paths(instances_path):
    script = beside(instances_path, "power.tcl")
    if not os.path.exists(script):
        return []
    match = re.search(r"set ::so::libs \[list (.*)\]", open(script).read())
    return re.findall(r'"([^"]+)"', match[1]) if match else []


# DESIGN GRAPH

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.names = list(netlist.instances)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.cell_of = [netlist.instances[name][0] for name in self.names]
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            first, second = find(left), find(right)
            if first != second:
                if second.startswith("1'b"):
                    first, second = second, first
                parent[second] = first
        self.net_of = find
        self.drivers = collections.defaultdict(list)   # net: [(instance, pin)], instance -1 for a port
        self.loads = collections.defaultdict(list)
        self.outputs = [[] for _ in self.names]        # instance: [(pin, net)]
        self.inputs = [[] for _ in self.names]
        lib_cells = set(cells)
        unknown = collections.Counter()
        for number, name in enumerate(self.names):
            cell_name, pins = netlist.instances[name]
            cell = cells.get(cell_name)
            if cell is None:
                # Bond pads, IO fill and corners have no Liberty, and only their pad pin is ever connected.
                if PAD_CELL.match(cell_name):
                    cells[cell_name] = Cell(cell_name)
                elif any(nets for _, nets in pins):
                    unknown[cell_name] += 1
                continue
            if cell_name not in lib_cells:
                continue
            for pin, nets in pins:
                direction = cell.pins.get(pin)
                if direction is None:
                    raise Refusal(f"{name}: the cell {cell_name} has no pin {pin} in the Liberty")
                for net in nets:
                    net = find(net)
                    if net.startswith("1'b"):
                        self.inputs[number].append((pin, net))
                        continue
                    if direction in ("output", "inout"):
                        self.drivers[net].append((number, pin))
                        self.outputs[number].append((pin, net))
                    if direction in ("input", "inout"):
                        self.loads[net].append((number, pin))
                        self.inputs[number].append((pin, net))
        if unknown:
            raise Refusal(f"no Liberty for the cells {', '.join(sorted(unknown)[:5])}, so their pins are not known")
        for port, direction in netlist.ports.items():
            net = find(port)
            if direction in ("input", "inout"):
                self.drivers[net].append((-1, port))
            if direction in ("output", "inout"):
                self.loads[net].append((-1, port))

    def cell(self, number):
        return self.cells[self.cell_of[number]]


def propagate_constants(design, constants, functions):
    value = {"1'b0": 0, "1'b1": 1}
    queue = []
    for (kind, name), bit in constants.items():
        if kind == "ports":
            net = design.net_of(name)
        else:
            instance, _, pin = name.rpartition("/")
            number = design.index.get(instance)
            nets = [net for output, net in design.outputs[number] if output == pin] if number is not None else []
            if not nets:
                raise Refusal(f"set_case_analysis names {name}, which is no output pin of the netlist")
            net = nets[0]
        value[net] = bit
        queue.append(net)

    # Tie cells
    for number in range(len(design.names)):
        cell = design.cell(number)
        if not cell.sequential and not cell.statetable and not design.inputs[number]:
            for pin, net in design.outputs[number]:
                if pin in cell.functions:
                    constant = functions[cell, pin].settle({})
                    if constant is not None and net not in value:
                        value[net] = constant
                        queue.append(net)

    while queue:
        net = queue.pop()
        for number, _ in design.loads.get(net, []):
            if number < 0:
                continue
            cell = design.cell(number)
            if cell.sequential or cell.statetable:
                continue
            known = {pin: value[net] for pin, net in design.inputs[number] if net in value}
            for pin, out in design.outputs[number]:
                if out in value or pin not in cell.functions:
                    continue
                constant = functions[cell, pin].settle(known)
                if constant is not None:
                    value[out] = constant
                    queue.append(out)
    return value


def propagate_clocks(design, sources, source_pins, constant, functions):
    """The instances with an output pin that a clock reaches, as the timer's clock search sees them, and their clock inputs."""
    clocked = set()
    arcs = collections.defaultdict(set)
    seen = set()
    queue = []
    for port in sources:
        if port not in design.netlist.ports:
            raise Refusal(f"the clock port {port} is not a port of the netlist")
        queue.append(design.net_of(port))
    for name in source_pins:
        instance, _, pin = name.rpartition("/")
        number = design.index.get(instance)
        nets = [net for output, net in design.outputs[number] if output == pin] if number is not None else []
        if not nets:
            raise Refusal(f"the clock on {name} is on no output pin of the netlist")
        clocked.add(number)
        queue.append(nets[0])
    while queue:
        net = queue.pop()
        if net in seen or net in constant:
            continue
        seen.add(net)
        for number, pin in design.loads.get(net, []):
            if number < 0:
                continue
            cell = design.cell(number)
            if cell.clock_gate:
                through = [out for out_pin, out in design.outputs[number]] if pin in cell.clock_pins else []
            elif cell.sequential or cell.statetable:
                through = []
            else:
                # A case constant stops the clock at an input that the output no longer follows.
                known = {input_pin: constant[input_net] for input_pin, input_net in design.inputs[number] if input_net in constant}
                through = []
                for out_pin, out in design.outputs[number]:
                    if out_pin not in cell.functions or out in constant:
                        continue
                    if functions[cell, out_pin].depends(pin, known):
                        through.append(out)
            if through:
                clocked.add(number)
                arcs[number].add(pin)
                queue += through
    return clocked, arcs


# UNITS

def unit_of(name, cell_name):
    if PAD_CELL.match(cell_name) or PAD_NAME.match(name):
        return "pads"
    if SPARE_NAME.match(name):
        return "spares"
    levels = name.split(".")
    if levels[0] == "u_core" and len(levels) > 2:
        return "u_core." + levels[1]
    return re.sub(r"\[\d+\]$", "", levels[0])


def kind_of(cell_name):
    return re.sub(r"_\d+$", "", cell_name)


def strongly_connected(count, successors):
    """Tarjan's components, each after every component that it reaches."""
    index, low = [0] * count, [0] * count
    visited, on_stack = [False] * count, [False] * count
    stack, order, counter = [], [], 1
    for start in range(count):
        if visited[start]:
            continue
        work = [(start, 0)]
        while work:
            node, position = work[-1]
            if position == 0:
                visited[node] = True
                index[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack[node] = True
            edges = successors[node]
            while position < len(edges):
                following = edges[position]
                position += 1
                if not visited[following]:
                    work[-1] = (node, position)
                    work.append((following, 0))
                    break
                if on_stack[following]:
                    low[node] = min(low[node], index[following])
            else:
                work.pop()
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack[member] = False
                        component.append(member)
                        if member == node:
                            break
                    order.append(component)
    return order


class Ledger:
    def __init__(self):
        self.table = collections.defaultdict(lambda: dict.fromkeys(PARTS, 0.0))
        self.unattributed = collections.defaultdict(lambda: [0, 0.0])
        self.shared = [0, 0.0]

    def book(self, unit, part, watts):
        self.table[unit][part] += watts

    def spread(self, units, part, watts, cell_name):
        """Share watts over the units in proportion to the sinks that each holds."""
        if not units:
            self.table["unattributed"][part] += watts
            self.unattributed[kind_of(cell_name)][0] += 1
            self.unattributed[kind_of(cell_name)][1] += watts
            return
        size = sum(units.values())
        for unit, sinks in units.items():
            self.table[unit][part] += watts * sinks / size
        if len(units) > 1:
            self.shared[0] += 1
            self.shared[1] += watts


class Attribution:
    def __init__(self, design, clocked, arcs):
        self.design = design
        names = design.names
        count = len(names)
        self.numbered = numbered = [("." not in name) and bool(NUMBERED.match(name)) for name in names]
        self.gates = [number for number in range(count) if design.cell(number).clock_gate]
        self.unit = [unit_of(name, cell) for name, cell in zip(names, design.cell_of)]

        # Named sinks and numbered successors
        successors = [[] for _ in range(count)]
        direct = [set() for _ in range(count)]
        for number in range(count):
            if not numbered[number]:
                continue
            for _, net in design.outputs[number]:
                for load, pin in design.loads.get(net, []):
                    if load < 0:
                        direct[number].add(("port", pin))
                    elif numbered[load]:
                        successors[number].append(load)
                    else:
                        direct[number].add(load)

        self.reach = reach = [frozenset()] * count
        self.loops = 0
        for component in strongly_connected(count, successors):
            if not numbered[component[0]]:
                continue
            if len(component) > 1:
                self.loops += 1
            members = set(component)
            total = set()
            for member in component:
                total |= direct[member]
                for following in successors[member]:
                    if following not in members:
                        total |= reach[following]
            for member in component:
                reach[member] = frozenset(total)

        # Diodes sit on a net and take the sinks of its other loads
        for number in range(count):
            if numbered[number] and not design.outputs[number] and design.inputs[number]:
                sinks = set()
                for _, net in design.inputs[number]:
                    sinks |= self.net_sinks(net, number)
                reach[number] = frozenset(sinks)

        # Clock gates and the tree behind them
        self.behind = behind = {}
        self.subtree = collections.defaultdict(list)
        self.gate_sinks = collections.defaultdict(lambda: {"registers": [], "macro_pins": 0, "gates": 0})
        for gate in self.gates:
            queue = [net for _, net in design.outputs[gate]]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in design.loads.get(net, []):
                    if load < 0:
                        continue
                    cell = design.cell(load)
                    if numbered[load] and load in clocked and load not in behind:
                        behind[load] = gate
                        self.subtree[gate].append(load)
                        queue += [out for _, out in design.outputs[load]]
                    elif not numbered[load] and pin in cell.clock_pins:
                        if cell.clock_gate:
                            self.gate_sinks[gate]["gates"] += 1
                        elif MACRO_CELL.match(cell.name):
                            self.gate_sinks[gate]["macro_pins"] += 1
                        elif cell.sequential:
                            self.gate_sinks[gate]["registers"].append(load)

        # Tree above the gates and the macro clock pins, traced back along the clock arcs
        self.above = above = set()
        queue = []
        for number in range(count):
            cell = design.cell(number)
            if not numbered[number] and (cell.clock_gate or MACRO_CELL.match(cell.name)):
                queue += [net for pin, net in design.inputs[number] if pin in cell.clock_pins]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in design.drivers.get(net, []):
                if driver < 0 or driver not in arcs or design.cell(driver).clock_gate or driver in behind:
                    continue
                if numbered[driver]:
                    above.add(driver)
                queue += [net for pin, net in design.inputs[driver] if pin in arcs[driver]]

    def net_sinks(self, net, skip=None):
        sinks = set()
        for load, pin in self.design.loads.get(net, []):
            if load == skip:
                continue
            if load < 0:
                sinks.add(("port", pin))
            elif self.numbered[load]:
                sinks |= self.reach[load]
            else:
                sinks.add(load)
        return sinks

    def units(self, sinks):
        return collections.Counter("pads" if isinstance(sink, tuple) else self.unit[sink] for sink in sinks)

    def book(self, ledger, rows, parts):
        names = self.design.names
        for number, name in enumerate(names):
            part, watts = parts[name], rows[name][1][3]
            if not self.numbered[number]:
                ledger.book(self.unit[number], part, watts)
            elif number in self.behind:
                ledger.book(self.unit[self.behind[number]], part, watts)
            elif number in self.above:
                ledger.book("root", part, watts)
            else:
                ledger.spread(self.units(self.reach[number]), part, watts, self.design.cell_of[number])

    def book_physical(self, ledger, rows, parts, physical, connections):
        """Cells of the layout that the netlist leaves out (fill, IO fill, corners, bond pads, diodes)."""
        for name in physical:
            cell_name, part, watts = rows[name][0], parts[name], rows[name][1][3]
            if "." in name or not NUMBERED.match(name):
                ledger.book(unit_of(name, cell_name), part, watts)
                continue
            sinks = set()
            for _, net in connections.get(name, []):
                sinks |= self.net_sinks(self.design.net_of(net))
            ledger.spread(self.units(sinks), part, watts, cell_name)

    def gate_rows(self, rows):
        names = self.design.names
        result = []
        for gate in self.gates:
            registers = self.gate_sinks[gate]["registers"]
            watts = sum(rows[names[member]][1][3] for member in [gate] + self.subtree[gate] + registers)
            result.append((names[gate], self.unit[gate], len(registers), self.gate_sinks[gate]["macro_pins"],
                           self.gate_sinks[gate]["gates"], len(self.subtree[gate]), watts))
        return sorted(result, key=lambda row: -row[-1])


# OUTPUT

def order_units(units):
    tail = ["root", "pads", "unattributed"]
    core = sorted(unit for unit in units if unit.startswith("u_core."))
    others = sorted(unit for unit in units if unit not in tail and not unit.startswith("u_core."))
    return core + others + tail


def fits(value_mw, reference_mw):
    return abs(value_mw - reference_mw) <= max(TOLERANCE_RELATIVE * abs(reference_mw), TOLERANCE_MW)


def main():
    parser = argparse.ArgumentParser(description="Instance power of the final layout by unit and by part.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--liberty", action="append", help="Liberty files (default: those of power.tcl beside the instances)")
    parser.add_argument("--sdc", help="constraints of the power run (default: mode.sdc beside the instances)")
    parser.add_argument("--def", dest="def_path", help="layout with the physical cells (default: the netlist's .def, if any)")
    parser.add_argument("--tsv")
    parser.add_argument("--clock-gates")
    arguments = parser.parse_args()
    began = time.time()

    try:
        rows = read_instances(arguments.instances)
        report, figures = read_report(arguments.report)

        libraries = arguments.liberty or liberty_paths(arguments.instances)
        if not libraries:
            raise Refusal("no Liberty: pass --liberty, or keep power.tcl beside the instances")
        cells = {}
        for path in libraries:
            read_liberty(path, cells)

        netlist = read_netlist(arguments.netlist, report.get("top") if isinstance(report, dict) else None)
        design = Design(netlist, cells)

        # Netlist against the instance table
        physical = sorted(set(rows) - set(netlist.instances))
        if extra := sorted(set(netlist.instances) - set(rows)):
            raise Refusal(f"{len(extra)} instances of the netlist have no power in {arguments.instances}: {', '.join(extra[:5])}")
        for name in netlist.instances:
            if rows[name][0] != netlist.instances[name][0]:
                raise Refusal(f"{name} is a {netlist.instances[name][0]} in the netlist and a {rows[name][0]} in {arguments.instances}")
        # The netlist leaves out fill, IO fill, corners, bond pads and diodes, so the layout names them.
        def_path = arguments.def_path or (os.path.splitext(arguments.netlist)[0] + ".def")
        have_def = arguments.def_path is not None or os.path.exists(def_path)
        for name in physical:
            cell = cells.get(rows[name][0])
            if cell and any(direction in ("output", "inout") for direction in cell.pins.values()):
                raise Refusal(f"{name} ({rows[name][0]}) of {arguments.instances} is missing from the netlist")
        connections = {}
        if have_def:
            components, connections = read_def(def_path, set(physical))
            if missing := sorted(set(rows) - set(components)):
                raise Refusal(f"{len(missing)} instances of {arguments.instances} are not in {def_path}: {', '.join(missing[:5])}")
            if missing := sorted(set(components) - set(rows)):
                raise Refusal(f"{len(missing)} instances of {def_path} have no power in {arguments.instances}: {', '.join(missing[:5])}")
            if wrong := [name for name in physical if components[name] != rows[name][0]]:
                raise Refusal(f"{wrong[0]} is a {components[wrong[0]]} in {def_path} and a {rows[wrong[0]][0]} in {arguments.instances}")
        elif powered := [name for name in physical if rows[name][1][3] > 0]:
            raise Refusal(f"{len(powered)} instances with power are missing from the netlist and no layout names them: "
                          f"{', '.join(powered[:5])}; pass --def")

        # Parts as the sign-off groups them
        sdc = arguments.sdc or beside(arguments.instances, "mode.sdc")
        sources, source_pins, case = read_sdc(sdc)
        functions = Functions()
        constant = propagate_constants(design, case, functions)
        clocked, arcs = propagate_clocks(design, sources, source_pins, constant, functions)
        # Macro and pad win over clock, and clock over sequential, as in the sign-off's own grouping.
        parts = {}
        for name, (cell_name, _) in rows.items():
            number = design.index.get(name)
            cell = cells.get(cell_name)
            if MACRO_CELL.match(cell_name):
                group = "macro"
            elif PAD_CELL.match(cell_name):
                group = "pad"
            elif number is not None and number in clocked:
                group = "clock"
            elif cell is not None and cell.sequential:
                group = "sequential"
            else:
                group = "combinational"
            parts[name] = SIGNOFF_GROUP[group]

        sums = dict.fromkeys(PARTS, 0.0)
        for name, part in parts.items():
            sums[part] += rows[name][1][3] * 1e3
        faults = []
        for group, part in SIGNOFF_GROUP.items():
            if not fits(sums[part], figures[f"{group}_power_mw"]):
                faults.append(f"{part} {sums[part]:.4f} mW, sign-off {group} {figures[f'{group}_power_mw']:.4f} mW")
        total = sum(sums.values())
        if not fits(total, figures["power_mw"]):
            faults.append(f"total {total:.4f} mW, sign-off {figures['power_mw']:.4f} mW")
        for column, kind in enumerate(KINDS):
            if f"{kind}_power_mw" in figures:
                value = sum(watts[column] for _, watts in rows.values()) * 1e3
                if not fits(value, figures[f"{kind}_power_mw"]):
                    faults.append(f"{kind} {value:.4f} mW, sign-off {figures[f'{kind}_power_mw']:.4f} mW")
        if faults:
            raise Refusal("the parts do not match the sign-off: " + "; ".join(faults))

        # Units
        attribution = Attribution(design, clocked, arcs)
        ledger = Ledger()
        attribution.book(ledger, rows, parts)
        attribution.book_physical(ledger, rows, parts, physical, connections)
        table, unattributed, shared = ledger.table, ledger.unattributed, ledger.shared
        for part in PARTS:
            column = sum(values[part] for values in table.values()) * 1e3
            if abs(column - sums[part]) > 1e-6 * max(1.0, sums[part]):
                raise Refusal(f"the units add up to {column:.6f} mW of {part}, the instances to {sums[part]:.6f} mW")
    except Refusal as refusal:
        print(f"power_units: {refusal}", file=sys.stderr)
        return 1

    # Table
    header = ["unit"] + PARTS + ["total"]
    lines = []
    for unit in order_units(table):
        values = [table[unit][part] * 1e3 for part in PARTS]
        lines.append([unit] + [f"{value:.3f}" for value in values] + [f"{sum(values):.3f}"])
    lines.append(["total"] + [f"{sums[part]:.3f}" for part in PARTS] + [f"{total:.3f}"])
    reference = [figures[f"{group}_power_mw"] for group in SIGNOFF_GROUP]
    lines.append(["sign-off"] + [f"{value:.3f}" for value in reference] + [f"{figures['power_mw']:.3f}"])
    width = max(len(line[0]) for line in lines)
    print(f"{'unit':<{width}}" + "".join(f"{column:>10}" for column in header[1:]))
    for line in lines:
        if line[0] == "total":
            print("-" * (width + 10 * len(PARTS) + 10))
        print(f"{line[0]:<{width}}" + "".join(f"{value:>10}" for value in line[1:]))
    print(f"shared across units: {shared[1] * 1e3:.3f} mW in {shared[0]} cells")
    for kind, (count, watts) in sorted(unattributed.items(), key=lambda item: -item[1][1]):
        print(f"unattributed {kind}: {count} cells, {watts * 1e3:.6f} mW")
    if attribution.loops:
        print(f"note: {attribution.loops} loops of numbered cells were traced as one")
    print(f"clock network: {len(clocked)} cells, sources {', '.join(sorted(sources))}; {time.time() - began:.1f} s")

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("\t".join(header) + "\n")
            for line in lines:
                handle.write("\t".join(line) + "\n")
            handle.write(f"shared\t\t\t\t\t\t{shared[1] * 1e3:.3f}\n")
    if arguments.clock_gates:
        with open(arguments.clock_gates, "w") as handle:
            handle.write("instance\tunit\tregisters\tmacro_pins\tgates\ttree_cells\tpower_mw\n")
            for row in attribution.gate_rows(rows):
                handle.write("\t".join(str(value) for value in row[:-1]) + f"\t{row[-1] * 1e3:.4f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
