#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
import tomllib

from gate_activity import Trace, read_figures, read_modules, loop_values, module_env

MACRO_PREFIX = "RM_IHPSG13_"
ROUNDING_MW = 0.001


class Refusal(Exception):
    pass


class Failures:
    def __init__(self):
        self.messages = []

    def add(self, message):
        self.messages.append(message)


# LIBERTY TEXT
LIBERTY_TOKEN = re.compile(
    r"(?P<space>\s+|\\\r?\n|/\*.*?\*/|//[^\n]*)"
    r"|(?P<string>\"(?:[^\"\\\n]|\\.)*\")"
    r"|(?P<mark>[(){}:;,])"
    r"|(?P<word>[^\s(){}:;,\"\[]+(?:\[[^\]\s]*\])?)", re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Refusal(f"{path}:{line}: unreadable Liberty text {text[position:position + 30]!r}")
        if match.lastgroup != "space":
            tokens.append((match.lastgroup, match.group(0), position))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(text, path):
    """Group tree of a Liberty file. A simple attribute may lack its semicolon, as in the SRAM timing groups."""
    tokens = liberty_tokens(text, path)
    index = 0

    def where(position):
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index][1] != mark:
            position = tokens[index][2] if index < len(tokens) else len(text)
            raise Refusal(f"{where(position)}: Liberty syntax, {mark!r} expected")
        index += 1

    def statements(group, closing):
        nonlocal index
        while index < len(tokens):
            kind, value, position = tokens[index]
            if closing and value == "}":
                index += 1
                return
            if kind not in ("word", "string"):
                raise Refusal(f"{where(position)}: Liberty syntax at {value!r}")
            name = unquote(value)
            index += 1
            if index < len(tokens) and tokens[index][1] == ":":
                index += 1
                if index >= len(tokens) or tokens[index][0] not in ("word", "string"):
                    raise Refusal(f"{where(position)}: attribute {name} without a value")
                group.attributes[name] = unquote(tokens[index][1])
                index += 1
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
                continue
            expect("(")
            args = []
            while index < len(tokens) and tokens[index][1] != ")":
                if tokens[index][1] != ",":
                    args.append(unquote(tokens[index][1]))
                index += 1
            expect(")")
            if index < len(tokens) and tokens[index][1] == "{":
                index += 1
                child = Group(name, args)
                statements(child, True)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(args)
                if index < len(tokens) and tokens[index][1] == ";":
                    index += 1
        if closing:
            raise Refusal(f"{path}: Liberty group {group.kind}({','.join(group.args)}) is not closed")

    top = Group("file", [])
    statements(top, False)
    return top


# WHEN EXPRESSIONS
WHEN_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_]\w*(?:\[\d+\])?)|(?P<mark>[!&|()]))")


def parse_when(text):
    """Tree of a when condition with !, &, | and parentheses, in that order of binding."""
    tokens = []
    position = 0
    text = text.rstrip()
    while position < len(text):
        match = WHEN_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise Refusal(f"when \"{text}\": cannot read {text[position:].strip()[:12]!r}")
        tokens.append(("name", match.group("name")) if match.group("name") else ("mark", match.group("mark")))
        position = match.end()
    index = 0

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def either():
        nonlocal index
        node = both()
        while peek() == "|":
            index += 1
            node = ("or", node, both())
        return node

    def both():
        nonlocal index
        node = single()
        while peek() == "&":
            index += 1
            node = ("and", node, single())
        return node

    def single():
        nonlocal index
        if index >= len(tokens):
            raise Refusal(f"when \"{text}\": ends early")
        kind, value = tokens[index]
        index += 1
        if value == "!":
            return ("not", single())
        if value == "(":
            node = either()
            if peek() != ")":
                raise Refusal(f"when \"{text}\": ')' expected")
            index += 1
            return node
        if kind == "name":
            return ("pin", value)
        raise Refusal(f"when \"{text}\": {value!r} where a pin is expected")

    if not tokens:
        raise Refusal("when \"\": empty")
    tree = either()
    if index != len(tokens):
        raise Refusal(f"when \"{text}\": cannot read past {tokens[index][1]!r}")
    return tree


def when_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    return set().union(*(when_pins(branch) for branch in tree[1:]))


def when_holds(tree, levels):
    kind = tree[0]
    if kind == "pin":
        return levels[tree[1]]
    if kind == "not":
        return not when_holds(tree[1], levels)
    if kind == "and":
        return when_holds(tree[1], levels) and when_holds(tree[2], levels)
    return when_holds(tree[1], levels) or when_holds(tree[2], levels)


def when_duty(tree, duties):
    """Share of time the condition holds, with every pin taken as independent of the others."""
    kind = tree[0]
    if kind == "pin":
        return duties[tree[1]]
    if kind == "not":
        return 1.0 - when_duty(tree[1], duties)
    left, right = when_duty(tree[1], duties), when_duty(tree[2], duties)
    if kind == "and":
        return left * right
    return left + right - left * right


# MACRO CELLS
UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def unit_value(text, unit, place):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([fpnum]?)" + unit + r"\s*", text, flags=re.I)
    if not match:
        raise Refusal(f"{place}: unreadable unit {text!r}")
    return float(match.group(1)) * UNIT_SCALE[match.group(2).lower()]


def scalar_energy(group, direction, place):
    tables = group.children(direction)
    if len(tables) != 1:
        raise Refusal(f"{place}: {len(tables)} {direction} tables where one is expected")
    table = tables[0]
    values = table.complex.get("values", [])
    if table.args != ["scalar"] or len(values) != 1 or len(values[0]) != 1:
        raise Refusal(f"{place}: {direction} is not a scalar")
    try:
        return float(values[0][0])
    except ValueError:
        raise Refusal(f"{place}: {direction} value {values[0][0]!r} is not a number")


class MacroCell:
    def __init__(self, name, path, library, cell):
        self.name = name
        self.path = path
        place = f"{path} cell {name}"

        # Internal energy is given in the load unit times the voltage unit squared.
        loads = library.complex.get("capacitive_load_unit", [])
        if len(loads) != 1 or len(loads[0]) != 2:
            raise Refusal(f"{path}: no capacitive_load_unit")
        farad = float(loads[0][0]) * unit_value("1" + loads[0][1], "f", path)
        volt = unit_value(library.attributes.get("voltage_unit", ""), "v", path)
        self.picojoule = farad * volt * volt / 1e-12
        self.time_unit_ns = unit_value(library.attributes.get("time_unit", ""), "s", path) / 1e-9

        self.pins = set()
        for group in cell.groups:
            if group.kind in ("bus", "bundle") and group.args:
                self.pins.add(group.args[0])
        pins = [group for group in cell.groups if group.kind == "pin"]
        for bus in cell.groups:
            if bus.kind in ("bus", "bundle"):
                pins += bus.children("pin")
        self.clocks = {}
        self.inputs = []
        for pin in pins:
            if len(pin.args) != 1:
                raise Refusal(f"{place}: pin group with {len(pin.args)} names")
            self.pins.add(pin.args[0])
            if pin.attributes.get("clock", "false").lower() != "true":
                self.read_input(pin, place)
                continue
            groups = []
            for power in pin.children("internal_power"):
                where = f"{place} pin {pin.args[0]} when \"{power.attributes.get('when', '')}\""
                text = power.attributes.get("when")
                if text is None:
                    raise Refusal(f"{place} pin {pin.args[0]}: an internal_power group without when")
                try:
                    tree = parse_when(text)
                except Refusal as refusal:
                    raise Refusal(f"{place} pin {pin.args[0]}: {refusal}")
                groups.append({"when": " ".join(text.split()), "tree": tree,
                               "rise": scalar_energy(power, "rise_power", where) * self.picojoule,
                               "fall": scalar_energy(power, "fall_power", where) * self.picojoule})
            if groups:
                self.clocks[pin.args[0]] = groups
        for pin, groups in self.clocks.items():
            for group in groups:
                unknown = when_pins(group["tree"]) - self.pins
                if unknown:
                    raise Refusal(f"{place} pin {pin} when \"{group['when']}\": no pin {', '.join(sorted(unknown))}")
        if not self.clocks:
            raise Refusal(f"{place}: no clock pin with internal power")

    def read_input(self, pin, place):
        """Largest internal energy of one transition of an input pin or bus, whatever its condition."""
        energies = []
        for power in pin.children("internal_power"):
            where = f"{place} pin {pin.args[0]}"
            energies += [scalar_energy(power, direction, where) * self.picojoule
                         for direction in ("rise_power", "fall_power") if power.children(direction)]
        if not energies:
            return
        name = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", pin.args[0])
        if not name:
            raise Refusal(f"{place}: unreadable pin name {pin.args[0]}")
        high = int(name.group(2)) if name.group(2) else None
        low = int(name.group(3)) if name.group(3) else high
        self.inputs.append({"name": name.group(1), "bits": (min(high, low), max(high, low)) if high is not None
                            else None, "energy": max(energies)})


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        try:
            text = open(path, errors="replace").read()
        except OSError as error:
            raise Refusal(f"{path}: {error.strerror}")
        names = [name for name in wanted
                 if name not in cells and re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)]
        if not names:
            continue
        top = parse_liberty(text, path)
        libraries = top.children("library")
        if len(libraries) != 1:
            raise Refusal(f"{path}: {len(libraries)} library groups")
        for cell in libraries[0].children("cell"):
            if cell.args and cell.args[0] in names:
                cells[cell.args[0]] = MacroCell(cell.args[0], path, libraries[0], cell)
    for name in wanted:
        if name not in cells:
            raise Refusal(f"cell {name}: in none of the Liberty files given")
    return cells


# MACRO INSTANCES
def rtl_macros(design_path):
    design = json.load(open(design_path))
    modules = read_modules(design["files"])
    found = {}

    def visit(module, path, env):
        for instance in module.instances:
            for suffix, values in loop_values(instance["frames"], env):
                name = f"{path}{suffix}.{instance['name']}".lstrip(".")
                if instance["module"].startswith(MACRO_PREFIX):
                    found[name] = instance["module"]
                elif instance["module"] in modules:
                    child = modules[instance["module"]]
                    visit(child, name, module_env(child, instance["params"], dict(env, **values)))

    visit(modules[design["top"]], "", module_env(modules[design["top"]], {}, {}))
    return found


def listed_macros(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2 or not words[1].startswith(MACRO_PREFIX):
            if words:
                raise Refusal(f"{path}:{number}: unreadable macro line {line.strip()!r}")
            continue
        found[words[0]] = words[1]
    return found


# SIGN-OFF POWER RUN
def read_power_run(folder, failures):
    macros = {}
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        rows = open(path).read().splitlines()
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    if not rows or rows[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Refusal(f"{path}: not the sign-off's instance table")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 6:
            raise Refusal(f"{path}:{number}: {len(fields)} fields")
        if not fields[1].startswith(MACRO_PREFIX):
            continue
        try:
            internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
        except ValueError:
            raise Refusal(f"{path}:{number}: unreadable power")
        macros[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                             "leakage": leakage, "total": total}
    path = os.path.join(folder, "report.json")
    try:
        figures = json.load(open(path))["figures"]
        power = float(figures["power_mw"])
        length = float(figures["workload_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Refusal(f"{path}: no power_mw or workload_ns figure ({error})")
    return macros, power, length


# TRACE
class Pin:
    def __init__(self, code):
        self.code = code
        self.high = 0
        self.unknown = 0
        self.toggles = 0


class Bus:
    def __init__(self, width, msb, lsb):
        self.width = width
        self.msb = msb
        self.lsb = lsb
        self.value = b"x" * width
        self.toggles = [0] * width

    def bit_toggles(self, bits):
        if bits is None:
            return sum(self.toggles)
        low, high = bits
        positions = [abs(self.msb - bit) for bit in range(low, high + 1)]
        if any(position >= self.width for position in positions):
            raise Refusal(f"bits {low} to {high} outside a bus of {self.width}")
        return sum(self.toggles[position] for position in positions)

    def change(self, level, counting):
        if len(level) < self.width:
            fill = level[:1] if level[:1] in (b"x", b"z") else b"0"
            level = fill * (self.width - len(level)) + level
        elif len(level) > self.width:
            level = level[-self.width:]
        if counting:
            for position, (old, new) in enumerate(zip(self.value, level)):
                if old != new:
                    self.toggles[position] += 1
        self.value = level


def read_trace(path, dut, macros, cells, start_ps, end_ps):
    """Counted and estimated clock pin energy of every macro in [start, end)."""
    failures = Failures()
    trace = Trace(path, dut, failures)
    try:
        stream = open(path, "rb", buffering=1 << 20)
    except OSError as error:
        raise Refusal(f"{path}: {error.strerror}")
    if not trace.read_header(stream) or trace.timescale_ps is None:
        raise Refusal(failures.messages[0] if failures.messages else f"{path}: no timescale")
    if failures.messages:
        raise Refusal(failures.messages[0])
    scale = trace.timescale_ps

    # SIGNALS OF THE MACROS
    pins = {}
    clocks = {}
    buses = {}
    inputs = {}
    missing = []
    for instance, cell_name in macros.items():
        cell = cells[cell_name]
        inputs[instance] = []
        for entry in cell.inputs:
            variable, bit = trace.lookup(f"{instance}.{entry['name']}")
            if variable is None or bit is not None:
                missing.append(f"{instance}.{entry['name']}")
                continue
            code, width, msb, lsb = variable
            if width == 1:
                pins.setdefault(code, Pin(code))
            else:
                buses.setdefault(code, Bus(width, msb, lsb))
            inputs[instance].append((entry, code))
        for clock, groups in cell.clocks.items():
            names = {clock}.union(*(when_pins(group["tree"]) for group in groups))
            codes = {}
            for name in sorted(names):
                variable, bit = trace.lookup(f"{instance}.{name}")
                if variable is None:
                    missing.append(f"{instance}.{name}")
                    continue
                if variable[1] != 1 or bit is not None:
                    raise Refusal(f"{path}: {instance}.{name} is {variable[1]} bits wide, where a pin is one")
                codes[name] = variable[0]
                pins.setdefault(variable[0], Pin(variable[0]))
            if clock in codes:
                entry = {"instance": instance, "pin": clock, "codes": codes, "groups": groups,
                         "rising": 0, "falling": 0, "counted": 0.0}
                clocks.setdefault(codes[clock], []).append(entry)
    if missing:
        raise Refusal(f"{path}: no signal {missing[0]} below {dut}"
                      + (f" (and {len(missing) - 1} more pins)" if len(missing) > 1 else ""))

    # Only macro scopes of the list may hold clock pins.
    for name in trace.variables:
        match = re.fullmatch(re.escape(dut) + r"\.(.*\.u_macro)\.[AB]_CLK", name)
        if match and match.group(1) not in macros:
            raise Refusal(f"{path}: macro {match.group(1)} is in the trace but has no cell in the list")

    # TRACE BODY
    value = {code: b"x" for code in pins}
    changed = {code: start_ps for code in pins}
    before = {}
    declared = trace.codes
    scalar = frozenset(b"01xzXZ")
    now = 0
    last_time = None

    def hold(code, until):
        low = max(changed[code], start_ps)
        high = min(until, end_ps)
        if high > low:
            level = value[code]
            if level == b"1":
                pins[code].high += high - low
            elif level != b"0":
                pins[code].unknown += high - low
        changed[code] = max(until, start_ps)

    def finish(time):
        for code, old in before.items():
            if code not in clocks or not start_ps <= time < end_ps:
                continue
            new = value[code]
            if old == new:
                continue
            rising = old == b"0" and new == b"1"
            falling = old == b"1" and new == b"0"
            if not rising and not falling:
                raise Refusal(f"{path}: clock {clocks[code][0]['instance']}.{clocks[code][0]['pin']} goes from "
                              f"{old.decode()} to {new.decode()} at {time / 1000:.3f} ns")
            for entry in clocks[code]:
                levels = {}
                for name, pin_code in entry["codes"].items():
                    level = before.get(pin_code, value[pin_code])
                    if level not in (b"0", b"1"):
                        raise Refusal(f"{path}: {entry['instance']}.{name} is {level.decode()} at the "
                                      f"{'rising' if rising else 'falling'} edge of {entry['pin']} at "
                                      f"{time / 1000:.3f} ns")
                    levels[name] = level == b"1"
                entry["rising" if rising else "falling"] += 1
                for group in entry["groups"]:
                    if when_holds(group["tree"], levels):
                        entry["counted"] += group["rise"] if rising else group["fall"]
        before.clear()

    def unreadable(line, why):
        raise Refusal(f"{path}: line {line.decode(errors='replace').strip()[:60]!r} at "
                      f"{now * scale / 1000:.3f} ns: {why}")

    for line in stream:
        first = line[0] if line else 0
        if first in scalar:
            code = line[1:].rstrip()
            if code not in pins:
                if code not in declared:
                    unreadable(line, "change of an undeclared signal")
                continue
            level = line[:1].lower()
        elif first == 35:
            digits = line[1:].strip()
            if not digits.isdigit():
                unreadable(line, "unreadable time")
            if before:
                finish(now * scale)
            if int(digits) < now:
                unreadable(line, "time runs backwards")
            now = int(digits)
            last_time = now * scale
            if now * scale >= end_ps:
                break
            continue
        elif first == 98 or first == 66:
            parts = line[1:].split()
            if len(parts) != 2 or parts[0].strip(b"01xzXZ"):
                unreadable(line, "unreadable vector change")
            if parts[1] not in pins:
                if parts[1] in buses:
                    buses[parts[1]].change(parts[0].lower(), start_ps <= now * scale < end_ps)
                elif parts[1] not in declared:
                    unreadable(line, "change of an undeclared signal")
                continue
            if len(parts[0].lstrip(b"0")) > 1:
                unreadable(line, "a vector value on a one-bit pin")
            level = (parts[0].lstrip(b"0") or b"0").lower()
        elif first == 114 or first == 82:
            parts = line[1:].split()
            if len(parts) != 2 or parts[1] not in declared:
                unreadable(line, "unreadable real change")
            if parts[1] in pins:
                unreadable(line, "a real value on a pin")
            continue
        elif first == 36:
            words = line.split()
            if words[0] == b"$dumpoff":
                unreadable(line, "the trace is switched off")
            if words[0] not in (b"$dumpvars", b"$dumpon", b"$dumpall", b"$end") and \
                    (words[0] != b"$comment" or words[-1] != b"$end"):
                unreadable(line, "unreadable keyword")
            continue
        elif not line.strip():
            continue
        else:
            unreadable(line, "unreadable line")
        code = code if first in scalar else parts[1]
        if code not in before:
            before[code] = value[code]
        hold(code, now * scale)
        if level != value[code] and start_ps <= now * scale < end_ps:
            pins[code].toggles += 1
        value[code] = level
    else:
        if before:
            finish(now * scale)
    stream.close()

    if last_time is None or last_time < end_ps:
        raise Refusal(f"{path}: the trace ends at {(last_time or 0) / 1000:.3f} ns, "
                      f"before the window ends at {end_ps / 1000:.3f} ns")
    for code in pins:
        hold(code, end_ps)

    # The sign-off's input pin power can be no more than every transition
    # at the largest energy of its pin.
    bounds = {}
    for instance, entries in inputs.items():
        bounds[instance] = sum(entry["energy"] * (pins[code].toggles if code in pins else
                                                  buses[code].bit_toggles(entry["bits"]))
                               for entry, code in entries)
    return pins, clocks, bounds


# FIGURES
def macro_figures(macros, cells, pins, clocks, length_ps):
    """Per macro: counted and estimated energy in pJ, with the clock pins' edges and duties."""
    rows = {instance: {"instance": instance, "cell": cell, "counted": 0.0, "estimated": 0.0, "clocks": []}
            for instance, cell in macros.items()}
    for code, entries in clocks.items():
        for entry in entries:
            duties = {}
            for name, pin_code in entry["codes"].items():
                pin = pins[pin_code]
                if pin.unknown:
                    raise Refusal(f"{entry['instance']}.{name} is unknown for {pin.unknown / 1000:.3f} ns "
                                  f"of the window")
                duties[name] = pin.high / length_ps
            transitions = entry["rising"] + entry["falling"]
            # The sign-off averages the rise and fall energy of a group over
            # every transition of the clock pin and weights it by the duty of
            # its condition.
            estimated = sum((group["rise"] + group["fall"]) / 2 * transitions * when_duty(group["tree"], duties)
                            for group in entry["groups"])
            row = rows[entry["instance"]]
            row["counted"] += entry["counted"]
            row["estimated"] += estimated
            row["clocks"].append({"pin": entry["pin"], "rising": entry["rising"], "falling": entry["falling"],
                                  "duties": {name: duty for name, duty in duties.items() if name != entry["pin"]},
                                  "counted": entry["counted"], "estimated": estimated})
    return [rows[instance] for instance in sorted(rows)]


def main():
    parser = argparse.ArgumentParser(description="SRAM clock pin power counted from a trace, against the "
                                                 "sign-off's figure from independent pin duties.")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--window", default="second", help="FIGURE NAME_start_ns to NAME_end_ns of the log")
    parser.add_argument("--dut", default="activity_top.bench.dut", help="scope of the chip in the trace")
    parser.add_argument("--design", help="design description, whose RTL gives the macros and their cells")
    parser.add_argument("--macros", help="instead of --design, a list of macro instances and cells")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--power-run", help="sign-off power run to compare and correct")
    parser.add_argument("--baseline", help="table of the earlier release's macros in the same window")
    parser.add_argument("--goal-config", help="sign-off configuration with the power_mw goal")
    parser.add_argument("--tsv")
    args = parser.parse_args()
    if bool(args.baseline) != bool(args.goal_config):
        parser.error("--baseline and --goal-config go together")
    if args.goal_config and not args.power_run:
        parser.error("--goal-config needs --power-run")

    messages = []
    try:
        run(args, messages)
    except Refusal as refusal:
        messages.append(str(refusal))
    except (OSError, ValueError, KeyError) as error:
        messages.append(f"{type(error).__name__}: {error}")
    for message in messages[1:]:
        print(f"MACRO POWER ERROR {message}")
    print(f"MACRO POWER FAIL: {messages[0]}" if messages else "MACRO POWER PASS")
    return 1 if messages else 0


def run(args, messages):
    out = sys.stdout

    # WINDOW
    failures = Failures()
    try:
        figures = read_figures(args.log, failures)
    except OSError as error:
        raise Refusal(f"{args.log}: {error.strerror}")
    if failures.messages:
        raise Refusal(failures.messages[0])
    names = (f"{args.window}_start_ns", f"{args.window}_end_ns")
    if any(name not in figures for name in names):
        raise Refusal(f"{args.log}: no FIGURE {names[0]} or {names[1]}")
    start_ps, end_ps = figures[names[0]] * 1000, figures[names[1]] * 1000
    if end_ps <= start_ps:
        raise Refusal(f"window {args.window}: ends at {end_ps / 1000} ns, not after its start")
    length_ns = (end_ps - start_ps) / 1000

    # MACROS AND CELLS
    if args.design:
        macros = rtl_macros(args.design)
    elif args.macros:
        macros = listed_macros(args.macros)
    else:
        raise Refusal("no --design or --macros to name the macros")
    if not macros:
        raise Refusal("no SRAM macro in the design")
    cells = read_cells(args.liberty, sorted(set(macros.values())))
    for cell in cells.values():
        if abs(cell.time_unit_ns - 1.0) > 1e-9:
            raise Refusal(f"{cell.path}: time unit {cell.time_unit_ns} ns, where 1 ns is read")

    signoff = None
    if args.power_run:
        signoff, power_mw, signoff_ns = read_power_run(args.power_run, failures)
        if abs(signoff_ns - length_ns) > 1e-6:
            raise Refusal(f"{args.power_run}: its window is {signoff_ns:g} ns long, "
                          f"where window {args.window} is {length_ns:g} ns")
        stray = sorted(set(signoff) ^ set(macros))
        if stray:
            raise Refusal(f"macro {stray[0]} is in only one of the design and the power run")
        for instance, cell in macros.items():
            if signoff[instance]["cell"] != cell:
                raise Refusal(f"macro {instance} is {cell} in the design and {signoff[instance]['cell']} "
                              f"in the power run")

    pins, clocks, bounds = read_trace(args.trace, args.dut, macros, cells, start_ps, end_ps)
    rows = macro_figures(macros, cells, pins, clocks, end_ps - start_ps)
    for row in rows:
        row["inputs_mw"] = bounds[row["instance"]] / length_ns
        edges = sum(clock["rising"] for clock in row["clocks"])
        if not edges:
            raise Refusal(f"macro {row['instance']}: no rising clock edge in window {args.window}")
        row["counted_mw"] = row["counted"] / length_ns
        row["estimated_mw"] = row["estimated"] / length_ns
        row["correction_mw"] = row["counted_mw"] - row["estimated_mw"]

    # CLOCK PINS
    out.write(f"MACRO POWER window {args.window}: {start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns "
              f"({length_ns:g} ns), trace {args.trace}\n\n")
    out.write(f"{'clock pin':44} {'rising':>6} {'falling':>7} {'counted':>9} {'estimated':>9}  duties\n")
    for row in rows:
        for clock in row["clocks"]:
            duties = " ".join(f"{name} {duty:.3f}" for name, duty in sorted(clock["duties"].items()))
            out.write(f"{row['instance'] + '.' + clock['pin']:44} {clock['rising']:6d} {clock['falling']:7d} "
                      f"{clock['counted'] / length_ns:9.3f} {clock['estimated'] / length_ns:9.3f}  {duties}\n")
    out.write("Counted and estimated power of the clock pins in mW.\n\n")

    # MACROS
    out.write(f"{'macro':36} {'cell':32} {'sign-off':>8} {'estimated':>9} {'rest':>7} {'allowed':>7} "
              f"{'counted':>8} {'correction':>10}\n")
    for row in rows:
        shown = ("-", "-", "-")
        if signoff:
            figures = signoff[row["instance"]]
            row["signoff_mw"] = figures["total"]
            row["rest_mw"] = figures["total"] - row["estimated_mw"]
            row["allowed_mw"] = row["inputs_mw"] + figures["switching"] + figures["leakage"] + ROUNDING_MW
            shown = (f"{figures['total']:.3f}", f"{row['rest_mw']:+.3f}", f"{row['allowed_mw']:.3f}")
        out.write(f"{row['instance']:36} {row['cell']:32} {shown[0]:>8} {row['estimated_mw']:9.3f} {shown[1]:>7} "
                  f"{shown[2]:>7} {row['counted_mw']:8.3f} {row['correction_mw']:+10.3f}\n")
    counted = sum(row["counted_mw"] for row in rows)
    estimated = sum(row["estimated_mw"] for row in rows)
    correction = counted - estimated
    signoff_macros = sum(row["signoff_mw"] for row in rows) if signoff else None
    shown = (f"{signoff_macros:.3f}", f"{signoff_macros - estimated:+.3f}") if signoff else ("-", "-")
    out.write(f"{'total':36} {'':32} {shown[0]:>8} {estimated:9.3f} {shown[1]:>7} {'':>7} {counted:8.3f} "
              f"{correction:+10.3f}\n")
    out.write("Power in mW. The rest is the sign-off's total for the macro less the estimated clock pin power.\n")
    out.write("It is allowed up to the input pins' transitions in the trace at their largest energy, plus the\n"
              f"sign-off's switching and leakage power of the macro and {ROUNDING_MW} mW.\n\n")

    # AGREEMENT WITH THE SIGN-OFF
    if signoff:
        for row in rows:
            if row["rest_mw"] < -ROUNDING_MW:
                messages.append(f"macro {row['instance']}: estimated clock pin power {row['estimated_mw']:.4f} mW "
                                f"is above the sign-off's total {row['signoff_mw']:.4f} mW")
            elif row["rest_mw"] > row["allowed_mw"]:
                messages.append(f"macro {row['instance']}: estimated clock pin power {row['estimated_mw']:.4f} mW "
                                f"is {row['rest_mw']:.4f} mW below the sign-off's total, more than the "
                                f"{row['allowed_mw']:.4f} mW allowed")
        out.write(f"sign-off power_mw {power_mw:.3f} mW, corrections {correction:+.3f} mW, "
                  f"corrected total {power_mw + correction:.3f} mW\n")
    else:
        out.write(f"corrections {correction:+.3f} mW (no sign-off run compared)\n")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("instance\tcell\tfrom_ns\tto_ns\tsignoff_mw\testimated_mw\tcounted_mw\tcorrection_mw\n")
            for row in rows:
                table.write(f"{row['instance']}\t{row['cell']}\t{start_ps / 1000:g}\t{end_ps / 1000:g}\t"
                            f"{row.get('signoff_mw', '-')}\t{row['estimated_mw']}\t{row['counted_mw']}\t"
                            f"{row['correction_mw']}\n")
            table.write(f"total\t-\t{start_ps / 1000:g}\t{end_ps / 1000:g}\t{power_mw if signoff else '-'}\t"
                        f"{estimated}\t{counted}\t{correction}\n")

    if args.goal_config:
        goal(args, rows, power_mw, correction, counted, start_ps, end_ps, messages, out)


def read_table(path, start_ps, end_ps):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["instance", "cell", "from_ns", "to_ns"]:
        raise Refusal(f"{path}: not a macro power table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise Refusal(f"{path}:{number}: {len(fields)} fields")
        if float(fields[2]) * 1000 != start_ps or float(fields[3]) * 1000 != end_ps:
            raise Refusal(f"{path}:{number}: window {fields[2]} to {fields[3]} ns, "
                          f"not {start_ps / 1000:g} to {end_ps / 1000:g} ns")
        rows[fields[0]] = {"cell": fields[1], "estimated_mw": float(fields[5]), "counted_mw": float(fields[6]),
                           "correction_mw": float(fields[7])}
    if "total" not in rows:
        raise Refusal(f"{path}: no total row")
    return rows


# GOAL ON COUNTED MACRO ENERGY
# The goal was set on the sign-off's own macro figures of a layout whose
# macros and accesses are the earlier release's, so on counted energy it
# moves by the earlier release's correction.
def goal(args, rows, power_mw, correction, counted, start_ps, end_ps, messages, out):
    config = tomllib.load(open(args.goal_config, "rb"))
    limits = [entry["max"] for entry in config.get("goal", []) if entry.get("figure") == "power_mw" and "max" in entry]
    if len(limits) != 1:
        raise Refusal(f"{args.goal_config}: {len(limits)} power_mw goals")
    limit = float(limits[0])
    baseline = read_table(args.baseline, start_ps, end_ps)
    earlier = baseline.pop("total")

    out.write(f"\nCOUNTED MACRO POWER against the earlier release ({args.baseline})\n")
    out.write(f"{'macro':36} {'cell':32} {'counted':>8}\n")
    for instance, row in sorted(baseline.items()):
        out.write(f"{instance:36} {row['cell']:32} {row['counted_mw']:8.3f}  earlier\n")
    for row in rows:
        out.write(f"{row['instance']:36} {row['cell']:32} {row['counted_mw']:8.3f}  this release\n")
    out.write(f"counted macro power {counted:.3f} mW against {earlier['counted_mw']:.3f} mW "
              f"({counted - earlier['counted_mw']:+.3f} mW)\n\n")

    moved = limit + earlier["correction_mw"]
    corrected = power_mw + correction
    out.write(f"GOAL power_mw at most {limit:g} mW ({args.goal_config}) on the sign-off's macro figures\n")
    out.write(f"earlier release's correction C {earlier['correction_mw']:+.3f} mW, "
              f"goal on counted macro energy {limit:g} {earlier['correction_mw']:+.3f} = {moved:.3f} mW\n")
    out.write(f"this release's correction C {correction:+.3f} mW, "
              f"corrected total {power_mw:.3f} {correction:+.3f} = {corrected:.3f} mW\n")
    out.write(f"margin {moved - corrected:+.3f} mW\n")
    if corrected > moved:
        messages.append(f"corrected total {corrected:.3f} mW is above the goal on counted energy "
                        f"{moved:.3f} mW by {corrected - moved:.3f} mW")


if __name__ == "__main__":
    sys.exit(main())
