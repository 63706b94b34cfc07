#!/usr/bin/env python3

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict

GATE_MODULE = "edm_clock_gate"
MACRO_PREFIX = "RM_IHPSG13_"
WRAPPER_PREFIX = "edm_sram_"
TIED_OPEN = {"1'b1", "1"}
FIGURE_WINDOWS = {
    "second": ("second_start_ns", "second_end_ns"),
    "peak": ("peak_start_ns", "peak_end_ns"),
}


class Failures:
    LIMIT = 40

    def __init__(self):
        self.messages = []
        self.dropped = 0

    def add(self, message):
        if len(self.messages) < self.LIMIT:
            self.messages.append(message)
        else:
            self.dropped += 1


# RTL TEXT
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced parentheses")


def connections(text):
    """Named connections .name (expr) of a port or parameter list."""
    found = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        end = balanced(text, match.end() - 1)
        found[match.group(1)] = " ".join(text[match.end():end - 1].split())
    return found


def sv_number(match):
    base, digits = match.group(1).lower(), match.group(2).replace("_", "")
    return str(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base]))


def conditional(text):
    """An expression with its outermost a ? b : c written as Python's b if a else c."""
    depth = 0
    question = None
    nested = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char == "?":
            if question is None:
                question = index
            else:
                nested += 1
        elif depth == 0 and char == ":" and question is not None:
            if nested:
                nested -= 1
                continue
            return "(({}) if ({}) else ({}))".format(conditional(text[question + 1:index]),
                                                   conditional(text[:question]),
                                                   conditional(text[index + 1:]))
    return text


def evaluate(expr, env):
    text = re.sub(r"\d*'s?([bodhBODH])([0-9a-fA-F_]+)", sv_number, expr)
    text = text.replace("/", "//")
    return int(eval(conditional(text), {"__builtins__": {}}, dict(env)))


def substitute(text, values):
    for name, value in values.items():
        text = re.sub(rf"\b{name}\b", str(value), text)
    return text


class Module:
    FOR_GENERATE = re.compile(
        r"for\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\w+\s*(<=?)\s*([^;]+);[^)]*\)\s*begin\s*:\s*(\w+)")
    DECLARATION = re.compile(r"^\s*(?:logic|reg|bit|int|integer|\w+_t)\b[^;=]*?\b(\w+)\s*(?:\[[^\]]*\]\s*)*;")
    ASSIGNMENT = re.compile(r"^\s*(?:\w+\s*:\s*)?([A-Za-z_]\w*)\s*((?:\[[^\]]*\]\s*)*)<=")
    STATEMENT_WORDS = {"if", "else", "for", "case", "begin", "end", "assign"}

    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.params = []
        self.instances = []
        self.blocks = []
        self.line_starts = [0]
        self.line_frames = []
        self.declared = defaultdict(set)
        self.read_params()
        self.walk_lines()

    def read_params(self):
        for match in re.finditer(r"\b(?:parameter|localparam)\s+(?:int|bit|logic)?\s*(?:\[[^\]]*\]\s*)?"
                                 r"(\w+)\s*=\s*([^,;)\n]+)", self.text):
            self.params.append((match.group(1), match.group(2).strip()))

    def walk_lines(self):
        stack = []
        for line in self.text.split("\n"):
            frames = tuple(frame for frame in stack if frame)
            self.line_frames.append(frames)
            self.line_starts.append(self.line_starts[-1] + len(line) + 1)
            declared = self.DECLARATION.match(line)
            if declared:
                self.declared[frames[-1][4] if frames else ""].add(declared.group(1))
            loop = self.FOR_GENERATE.search(line)
            for token in re.finditer(r"\b(begin|end)\b", line):
                if token.group(1) == "end":
                    if not stack:
                        raise ValueError(f"module {self.name}: end without begin")
                    stack.pop()
                elif loop and token.start() >= loop.start() and token.end() <= loop.end():
                    stack.append(loop.groups())
                else:
                    stack.append(None)

    def frames_at(self, offset):
        return self.line_frames[bisect.bisect_right(self.line_starts, offset) - 1]

    def read_items(self, known):
        for match in re.finditer(r"^[ \t]*(\w+)\s*(#\s*\(|\w+\s*\()", self.text, flags=re.M):
            kind = match.group(1)
            if kind not in known and not kind.startswith(MACRO_PREFIX):
                continue
            position = match.end(1)
            params = {}
            rest = self.text[position:]
            spaced = len(rest) - len(rest.lstrip())
            position += spaced
            if self.text[position] == "#":
                open_at = self.text.index("(", position)
                close_at = balanced(self.text, open_at)
                params = connections(self.text[open_at + 1:close_at - 1])
                position = close_at
            name_match = re.compile(r"\s*(\w+)\s*\(").match(self.text, position)
            ports_end = balanced(self.text, name_match.end() - 1)
            self.instances.append({
                "module": kind,
                "name": name_match.group(1),
                "params": params,
                "ports": connections(self.text[name_match.end():ports_end - 1]),
                "frames": self.frames_at(match.start()),
            })

        for match in re.finditer(r"always_ff\s*@\s*\(\s*posedge\s+([\w\[\]]+)", self.text):
            start = match.start()
            depth = 0
            body_end = None
            for token in re.finditer(r"\b(begin|end)\b", self.text[start:]):
                depth += 1 if token.group(1) == "begin" else -1
                if depth == 0:
                    body_end = start + token.end()
                    break
            targets = []
            for line in self.text[start:body_end].split("\n"):
                assignment = self.ASSIGNMENT.match(line)
                if assignment and assignment.group(1) not in self.STATEMENT_WORDS:
                    targets.append((assignment.group(1), "".join(assignment.group(2).split())))
            self.blocks.append({"clock": match.group(1), "targets": targets, "frames": self.frames_at(start)})


def read_modules(files):
    modules = {}
    for path in files:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = Module(match.group(1), match.group(0))
    for module in modules.values():
        module.read_items(modules)
    return modules


def loop_values(frames, env):
    """Every combination of the generate loops around an item: (scope suffix, genvar values)."""
    combinations = [("", {})]
    for variable, first, compare, bound, label in frames:
        expanded = []
        for suffix, values in combinations:
            scope = dict(env, **values)
            low = evaluate(first, scope)
            high = evaluate(bound, scope) + (1 if compare == "<=" else 0)
            for index in range(low, high):
                expanded.append((f"{suffix}.{label}[{index}]", dict(values, **{variable: index})))
        combinations = expanded
    return combinations


def module_env(module, overrides, parent_env):
    env = {}
    for name, expr in module.params:
        if name in overrides:
            env[name] = evaluate(overrides[name], parent_env)
        else:
            try:
                env[name] = evaluate(expr, env)
            except Exception:
                pass
    return env


def elaborate(modules, top):
    names = {"gates": [], "registers": [], "macros": [], "ungated": []}

    def visit(module, path, env, macro_index):
        local_gates = {}
        for instance in module.instances:
            for suffix, values in loop_values(instance["frames"], env):
                instance_path = f"{path}{suffix}.{instance['name']}".lstrip(".")
                scope = dict(env, **values)
                if instance["module"] == GATE_MODULE:
                    ports = {key: substitute(text, values) for key, text in instance["ports"].items()}
                    gate = {"path": instance_path, "clock": ports["clk"], "enable": ports["enable"]}
                    names["gates"].append(gate)
                    local_gates[" ".join(ports["gated_clk"].split())] = gate
                elif instance["module"].startswith(MACRO_PREFIX):
                    kind = module.name[len(WRAPPER_PREFIX):] if module.name.startswith(WRAPPER_PREFIX) else module.name
                    names["macros"].append({"path": instance_path, "kind": kind, "index": macro_index})
                else:
                    child = modules[instance["module"]]
                    index = re.search(r"\[(\d+)\]$", instance["ports"].get("rd_data", ""))
                    visit(child, instance_path, module_env(child, instance["params"], scope),
                          index.group(1) if index else "-")

        for block in module.blocks:
            for suffix, values in loop_values(block["frames"], env):
                clock = " ".join(substitute(block["clock"], values).split())
                label = block["frames"][-1][4] if block["frames"] else ""
                paths = []
                for name, select in block["targets"]:
                    if label and name in module.declared[label]:
                        register = f"{path}{suffix}.{name}"
                    elif values and select in {f"[{variable}]" for variable in values}:
                        register = f"{path}.{name}{substitute(select, values)}"
                    else:
                        register = f"{path}.{name}"
                    paths.append(register.lstrip("."))
                if clock in local_gates:
                    for register in dict.fromkeys(paths):
                        names["registers"].append({"gate": local_gates[clock]["path"], "path": register})
                else:
                    for register in dict.fromkeys(paths):
                        names["ungated"].append({"clock": f"{path}.{clock}".lstrip("."), "path": register})

    visit(modules[top], "", module_env(modules[top], {}, {}), "-")
    return names


# NAMES FILE
def write_names(names, path):
    with open(path, "w") as out:
        for gate in names["gates"]:
            out.write(f"gate\t{gate['path']}\t{gate['clock']}\t{gate['enable']}\n")
        for register in names["registers"]:
            out.write(f"register\t{register['gate']}\t{register['path']}\n")
        for register in names["ungated"]:
            out.write(f"ungated\t{register['clock']}\t{register['path']}\n")
        for macro in names["macros"]:
            out.write(f"macro\t{macro['path']}\t{macro['kind']}\t{macro['index']}\n")


def read_names(path, failures):
    names = {"gates": [], "registers": [], "macros": [], "ungated": []}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "gate" and len(fields) == 4:
                names["gates"].append({"path": fields[1], "clock": fields[2], "enable": fields[3]})
            elif fields[0] == "register" and len(fields) == 3:
                names["registers"].append({"gate": fields[1], "path": fields[2]})
            elif fields[0] == "ungated" and len(fields) == 3:
                names["ungated"].append({"clock": fields[1], "path": fields[2]})
            elif fields[0] == "macro" and len(fields) == 4:
                names["macros"].append({"path": fields[1], "kind": fields[2], "index": fields[3]})
            elif line.strip():
                failures.add(f"{path}:{number}: unreadable names line: {line.rstrip()}")
    return names


# RUN LOG
def read_figures(path, failures):
    figures = {}
    passed = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and re.fullmatch(r"-?\d+", words[2]):
                figures[words[1]] = int(words[2])
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        failures.add(f"{path}: the workload run did not end with BENCH PASS")
    return figures


# USE OF READ DATA
# Each rule lists the registers that take a macro's read data in the one cycle
# it sits on the wrapper output, that is, at the second clock edge after the
# macro's own read edge. A rule is a list of clauses, each a list of terms
# (signal below the unit, expected value), and a read is used when any clause
# holds. The BIST collar's compare takes its own reads in every kind.
def use_rules(kind, index):
    bist = [("WRAPPER.bist_compare", 1)]
    if kind == "meas":
        # Accumulation adds the read to the sample, the processing port takes
        # both macros of a buffer as an even and odd pair, and a ring read takes
        # the one macro that its address named.
        macro = int(index)
        return [
            [("UNIT.meas_stage_valid[3]", 1), ("UNIT.meas_stage_first[3]", 0), ("UNIT.meas_stage_macro[3]", macro)],
            [("UNIT.pr_meas_stage[3]", 1), ("UNIT.pr_meas_stage_buf[3]", macro >> 1)],
            [("UNIT.ring_stage[3]", 1), ("UNIT.ring_is_ref", 0), ("UNIT.ring_macro", macro)],
            bist,
        ]
    if kind == "ref":
        # The same three users as a measurement macro, with one macro a buffer.
        buffer = int(index)
        return [
            [("UNIT.ref_stage_valid[3]", 1), ("UNIT.ref_stage_first[3]", 0), ("UNIT.ref_stage_buf[3]", buffer)],
            [("UNIT.pr_ref_stage[3]", 1), ("UNIT.pr_ref_stage_buf[3]", buffer)],
            [("UNIT.ring_stage[3]", 1), ("UNIT.ring_is_ref", 1), ("UNIT.ring_macro[1]", buffer)],
            bist,
        ]
    if kind == "template":
        # A tap read is taken into the lane groups' tap registers, and a ring
        # read by the register file's response while it waits for the answer.
        return [
            [("UNIT.tap_stage[3]", 1)],
            [("UNIT.tmpl_stage[3]", 1), ("u_core.u_regs.tmpl_req", 1), ("u_core.u_regs.tmpl_we", 0),
             ("u_core.u_regs.memory_ack", 1)],
            bist,
        ]
    if kind == "corr":
        # The two neighbours of the best lag go to the interpolation (the lower
        # one into value_minus, the upper one straight into the divider), and a
        # ring read to the register file's response.
        return [
            [("UNIT.minus_stage[3]", 1)],
            [("UNIT.plus_stage[3]", 1)],
            [("UNIT.cmem_stage[3]", 1), ("u_core.u_regs.cmem_req", 1), ("u_core.u_regs.memory_ack", 1),
             ("u_core.u_regs.tmpl_req", 0)],
            bist,
        ]
    if kind == "history":
        # Only the ring reads the history, one 32-bit half of the word a read.
        return [
            [("UNIT.hist_ack", 1), ("u_core.u_regs.hist_req", 1), ("u_core.u_regs.memory_ack", 1),
             ("u_core.u_regs.tmpl_req", 0), ("u_core.u_regs.cmem_req", 0)],
            bist,
        ]
    return None


# TRACE
class Trace:
    def __init__(self, path, dut, failures):
        self.path = path
        self.dut = dut
        self.failures = failures
        self.variables = {}
        self.codes = set()
        self.timescale_ps = None
        self.header_lines = 0
        self.elements = None

    def fail(self, place, message):
        self.failures.add(f"{self.path} {place}: {message}")

    def read_header(self, stream):
        scope = []
        words = []
        start = None
        for number, raw in enumerate(stream, 1):
            self.header_lines = number
            words += raw.decode(errors="replace").split()
            if start is None and words:
                start = number
            if not words or words[-1] != "$end":
                continue
            keyword = words[0]
            if keyword == "$scope" and len(words) == 4:
                scope.append(words[2])
            elif keyword == "$upscope" and len(words) == 2 and scope:
                scope.pop()
            elif keyword == "$var" and len(words) in (6, 7) and words[2].isdigit():
                code = words[3].encode()
                self.codes.add(code)
                name = ".".join(scope + [words[4]])
                msb = lsb = None
                if len(words) == 7:
                    bounds = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not bounds:
                        self.fail(f"line {start}", f"unreadable range in {' '.join(words)}")
                        words = []
                        continue
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
                self.variables[name] = (code, int(words[2]), msb, lsb)
            elif keyword == "$timescale":
                unit = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
                if not unit:
                    self.fail(f"line {start}", f"unreadable timescale {' '.join(words)}")
                else:
                    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[unit.group(2)]
                    self.timescale_ps = int(unit.group(1)) * scale
            elif keyword in ("$date", "$version", "$comment"):
                pass
            elif keyword == "$enddefinitions":
                return True
            else:
                self.fail(f"line {start}", f"unreadable header text: {' '.join(words)[:80]}")
            words = []
            start = None
        self.fail(f"line {self.header_lines}", "no $enddefinitions")
        return False

    def full(self, name):
        return f"{self.dut}.{name}" if name else self.dut

    def lookup(self, name):
        """Variable of a signal below the design, or of one bit of a vector."""
        full = self.full(name)
        if full in self.variables:
            return self.variables[full], None
        select = re.fullmatch(r"(.*)\[(\d+)\]", full)
        if select and select.group(1) in self.variables:
            code, width, msb, lsb = self.variables[select.group(1)]
            bit = int(select.group(2))
            low, high = (lsb, msb) if msb is not None and msb >= lsb else (msb, lsb)
            if msb is not None and low <= bit <= high:
                return self.variables[select.group(1)], (bit - lsb if msb >= lsb else lsb - bit)
        return None, None

    def register_variables(self, name):
        if self.elements is None:
            self.elements = defaultdict(list)
            for key in self.variables:
                array = re.fullmatch(r"(.*?)((?:\[\d+\])+)", key)
                if array:
                    self.elements[array.group(1)].append(key)
        full = self.full(name)
        return ([full] if full in self.variables else []) + self.elements.get(full, [])


class Window:
    def __init__(self, name, start_ps, end_ps, from_edge):
        self.name = name
        self.start_ps = start_ps
        self.end_ps = end_ps
        self.from_edge = from_edge
        self.first_edge = None
        self.adc_edges = 0
        self.cycles = defaultdict(int)
        self.open = defaultdict(int)
        self.change = defaultdict(int)
        self.reads = defaultdict(int)
        self.used = defaultdict(int)
        self.writes = defaultdict(int)

    def contains(self, time):
        return self.start_ps is not None and self.start_ps <= time <= self.end_ps


def analyze(trace_path, dut, names, windows, period_ps, reset_window, failures):
    trace = Trace(trace_path, dut, failures)
    try:
        stream = open(trace_path, "rb", buffering=1 << 20)
    except OSError as error:
        failures.add(f"{trace_path}: {error.strerror}")
        return None
    if not trace.read_header(stream):
        return None
    if trace.timescale_ps is None:
        failures.add(f"{trace_path}: no timescale")
        return None
    scale = int(trace.timescale_ps) if trace.timescale_ps == int(trace.timescale_ps) else trace.timescale_ps

    # SIGNALS OF THE TABLES
    ROLE_ADC, ROLE_DOMAIN, ROLE_GATED, ROLE_REGISTER, ROLE_CONDITION, ROLE_RESET = 1, 2, 4, 8, 16, 32
    roles = dict.fromkeys(trace.codes, 0)
    adc = trace.lookup("adc_clk")[0]
    reset = trace.lookup("rst_n")[0]
    if adc is None or reset is None:
        failures.add(f"{trace_path}: no adc_clk or rst_n pin below {dut}")
        return None
    roles[adc[0]] |= ROLE_ADC
    roles[reset[0]] |= ROLE_RESET

    gate_index = {}
    gate_domain = []
    gated_gates = defaultdict(list)
    for number, gate in enumerate(names["gates"]):
        gate_index[gate["path"]] = number
        signals = {signal: trace.lookup(f"{gate['path']}.{signal}")[0]
                   for signal in ("clk", "gated_clk", "enable", "gate_enable")}
        missing = [signal for signal, variable in signals.items() if variable is None]
        if missing:
            failures.add(f"gate {gate['path']} is missing from the trace ({', '.join(missing)})")
        gate_domain.append(signals["clk"][0] if signals["clk"] else None)
        if signals["clk"] and signals["gated_clk"]:
            roles[signals["clk"][0]] |= ROLE_DOMAIN
            roles[signals["gated_clk"][0]] |= ROLE_GATED
            gated_gates[signals["gated_clk"][0]].append(number)

    register_bits = defaultdict(int)
    register_gates = defaultdict(set)
    register_domain = {}
    seen = {}
    for register in names["registers"]:
        number = gate_index.get(register["gate"])
        if number is None:
            failures.add(f"register {register['path']} names gate {register['gate']}, which is not listed")
            continue
        found = trace.register_variables(register["path"])
        if not found:
            failures.add(f"register {register['path']} behind {register['gate']} is missing from the trace")
        for full in found:
            code, width = trace.variables[full][:2]
            if full in seen and seen[full] != number:
                failures.add(f"register {full} lies behind two gates")
            if full not in seen:
                register_bits[number] += width
            seen[full] = number
            if gate_domain[number] is not None:
                roles[code] |= ROLE_REGISTER
                register_gates[code].add(number)
                register_domain[code] = gate_domain[number]

    macros = []
    for macro in names["macros"]:
        ports = []
        for port in ("A", "B"):
            codes = []
            for pin in ("BIST_EN", "MEN", "WEN", "REN", "BIST_MEN", "BIST_WEN", "BIST_REN"):
                variable = trace.lookup(f"{macro['path']}.{port}_{pin}")[0]
                if variable is not None and variable[1] == 1:
                    codes.append(variable[0])
                    roles[variable[0]] |= ROLE_CONDITION
            if len(codes) == 7:
                ports.append(tuple(codes))
            elif codes or port == "A":
                failures.add(f"macro {macro['path']} is missing from the trace (port {port})")
                ports = None
                break
        if ports is None:
            continue
        rules = use_rules(macro["kind"], macro["index"])
        if rules is None:
            failures.add(f"macro {macro['path']} is of kind {macro['kind']}, which has no rule for used reads")
            continue
        wrapper = macro["path"].rsplit(".", 1)[0]
        unit = wrapper.rsplit(".", 1)[0]
        clauses = []
        for clause in rules:
            terms = []
            for signal, expected in clause:
                name = signal.replace("WRAPPER", wrapper).replace("UNIT", unit)
                variable, bit = trace.lookup(name)
                if variable is None:
                    failures.add(f"macro {macro['path']}: {name} of its read rule is missing from the trace")
                    clauses = None
                    break
                terms.append((variable[0], bit, format(expected, "b").encode()))
                roles[variable[0]] |= ROLE_CONDITION
            if clauses is None:
                break
            clauses.append(terms)
        if clauses is None:
            continue
        macros.append({"path": macro["path"], "kind": macro["kind"], "ports": ports, "clauses": clauses,
                       "reads": [0, 0], "orphans": 0})

    domains = sorted({code for code in gate_domain if code is not None})
    core = trace.lookup("u_core.clk")[0]
    core_domain = core[0] if core else None
    if core_domain not in domains:
        failures.add("no gate runs on u_core.clk")
        return None

    # TRACE BODY
    value = {}
    snapshot = {}
    before = {}
    rising = set()
    touched = {domain: set() for domain in domains}
    pulsed = {domain: set() for domain in domains}
    core_edges = []
    covered = []

    def sampled(code):
        found = before.get(code)
        return value.get(code, b"x") if found is None else found

    def unknown(macro, time):
        failures.add(f"macro {macro['path']}: an access or read rule signal is unknown at {time / 1000:.3f} ns")

    def access(macro, time):
        read = write = 0
        for bist, enable, write_enable, read_enable, bist_enable, bist_write, bist_read in macro["ports"]:
            selected = sampled(bist)
            if selected == b"1":
                enable, write_enable, read_enable = bist_enable, bist_write, bist_read
            elif selected != b"0":
                unknown(macro, time)
                continue
            state = sampled(enable)
            if state == b"0":
                continue
            writing = sampled(write_enable)
            reading = sampled(read_enable)
            if state != b"1" or writing not in (b"0", b"1") or reading not in (b"0", b"1"):
                unknown(macro, time)
            elif writing == b"1":
                write += 1
            elif reading == b"1":
                read += 1
        return read, write

    def taken(macro, time):
        for clause in macro["clauses"]:
            for code, bit, expected in clause:
                state = sampled(code)
                if bit is not None:
                    state = state[-1 - bit:len(state) - bit] if bit < len(state) else \
                        (state[:1] if state[:1] not in b"01" else b"0")
                if state != expected:
                    if state.strip(b"01"):
                        unknown(macro, time)
                    break
            else:
                return True
        return False

    def macro_step(time, active):
        earlier = core_edges[-3][1] if len(core_edges) >= 3 else []
        for macro in macros:
            read = 0
            if active:
                read, write = access(macro, time)
                for window in active:
                    window.reads[macro["path"]] += read
                    window.writes[macro["path"]] += write
            earlier_read = macro["reads"][0]
            macro["reads"] = [macro["reads"][1], read]
            if earlier and taken(macro, time):
                if not earlier_read:
                    macro["orphans"] += 1
                for window in earlier if earlier_read else []:
                    window.used[macro["path"]] += 1

    def boundary(domain, time):
        changed = set()
        for code in touched[domain]:
            if value[code] != snapshot.get(code):
                snapshot[code] = value[code]
                changed.update(register_gates[code])
        touched[domain].clear()
        active = [window for window in windows if window.contains(time)]
        for window in active:
            if window.first_edge is None and domain == core_domain:
                window.first_edge = time
            window.cycles[domain] += 1
            for gate in pulsed[domain]:
                window.open[gate] += 1
            for gate in changed:
                window.change[gate] += 1
        pulsed[domain].clear()
        if domain == core_domain:
            core_edges.append((time, active))
            if len(core_edges) > 3:
                core_edges.pop(0)
            macro_step(time, active)

    def finish_time(time):
        for code in rising:
            if roles[code] & ROLE_GATED:
                for gate in gated_gates[code]:
                    pulsed[gate_domain[gate]].add(gate)
        if adc[0] in rising:
            for window in windows:
                if window.contains(time):
                    window.adc_edges += 1
        for code in domains:
            if code in rising:
                boundary(code, time)
        rising.clear()
        before.clear()

    now = 0
    mode = "body"
    tracing = False
    scalar = frozenset(b"01xzXZ")

    def where(line):
        return f"line {line.decode(errors='replace').strip()[:60]!r} at {now * scale / 1000:.3f} ns"

    # Scalar changes of signals outside the tables are most of the trace, so
    # they take the shortest path through the loop.
    for line in stream:
        first = line[0]
        if first in scalar:
            code = line[1:-1]
            role = roles.get(code)
            if not role:
                if role is None:
                    code = line[1:].strip()
                    role = roles.get(code)
                    if role is None:
                        trace.fail(where(line), "change of an undeclared signal")
                        continue
                if not role:
                    continue
            level = line[:1]
        elif first == 35:
            if rising or before:
                finish_time(now * scale)
            digits = line[1:].strip()
            if not digits.isdigit():
                trace.fail(where(line), "unreadable time")
                continue
            now = int(digits)
            continue
        elif first == 98 or first == 66:
            parts = line[1:].split()
            if len(parts) != 2 or parts[0].strip(b"01xzXZ"):
                trace.fail(where(line), "unreadable vector change")
                continue
            level, code = parts
            role = roles.get(code)
            if role is None:
                trace.fail(where(line), "change of an undeclared signal")
                continue
            if not role:
                continue
            if level[:1] in b"01":
                level = level.lstrip(b"0") or b"0"
        elif first == 114 or first == 82:
            parts = line[1:].split()
            if len(parts) != 2 or parts[1] not in roles:
                trace.fail(where(line), "unreadable real change")
            continue
        elif first == 36:
            words = line.split()
            keyword = words[0]
            if keyword in (b"$dumpvars", b"$dumpon", b"$dumpall"):
                mode = "snapshot"
                if not tracing:
                    covered.append([now * scale, None])
                tracing = True
            elif keyword == b"$dumpoff":
                mode = "off"
                if tracing:
                    covered[-1][1] = now * scale
                tracing = False
            elif keyword == b"$end" and len(words) == 1:
                mode = "body"
            elif keyword != b"$comment" or words[-1] != b"$end":
                trace.fail(where(line), "unreadable keyword")
            continue
        elif not line.strip():
            continue
        else:
            trace.fail(where(line), "unreadable line")
            continue

        if mode == "off":
            continue
        if mode == "snapshot":
            value[code] = level
            snapshot[code] = level
            continue
        if not tracing:
            trace.fail(where(line), "a change while the trace is off")
            continue
        old = value.get(code)
        if old == level:
            continue
        if role & ROLE_CONDITION and code not in before:
            before[code] = old if old is not None else b"x"
        value[code] = level
        if role & ROLE_REGISTER:
            touched[register_domain[code]].add(code)
        if level == b"1" and old == b"0":
            if role & (ROLE_ADC | ROLE_DOMAIN | ROLE_GATED):
                rising.add(code)
            if role & ROLE_RESET and reset_window.start_ps is None:
                reset_window.start_ps = now * scale
    if rising or before:
        finish_time(now * scale)
    end_of_trace = now * scale
    if covered and covered[-1][1] is None:
        covered[-1][1] = end_of_trace
    stream.close()

    for macro in macros:
        if macro["orphans"]:
            failures.add(f"macro {macro['path']}: {macro['orphans']} captures of read data without a read")
    for window in windows:
        if window.start_ps is None:
            failures.add(f"window {window.name}: the reset pin never rises in the trace")
            continue
        if window.first_edge is None:
            failures.add(f"window {window.name}: no clock edge of the core in the trace")
            continue
        if not any(on < window.first_edge and off >= window.end_ps for on, off in covered):
            failures.add(f"window {window.name}: the trace is not on from before "
                         f"{window.first_edge / 1000:.3f} ns to {window.end_ps / 1000:.3f} ns")
        if window.from_edge and window.first_edge != window.start_ps:
            failures.add(f"window {window.name}: its start {window.start_ps / 1000:.3f} ns is not a clock edge "
                         f"(first edge {window.first_edge / 1000:.3f} ns)")
        expected = (window.end_ps - window.first_edge) // period_ps + 1
        if window.adc_edges != expected or window.cycles[core_domain] != expected:
            failures.add(f"window {window.name}: {window.adc_edges} adc_clk edges and "
                         f"{window.cycles[core_domain]} core clock edges, where the window holds {expected}")
        if window.end_ps + 2 * period_ps > end_of_trace:
            failures.add(f"window {window.name}: the trace ends before the reads of its last cycles are taken")

    domain_names = {}
    for full, (code, *_rest) in sorted(trace.variables.items(), key=lambda item: item[0].count(".")):
        if code in domains and code not in domain_names and full.startswith(dut + "."):
            domain_names[code] = full[len(dut) + 1:].rsplit(".", 1)[-1]
    return {"register_bits": register_bits, "gate_domain": gate_domain, "core_domain": core_domain,
            "domain_names": domain_names, "macros": macros}


# REPORT
def enable_source(text):
    return "tied open" if text.strip() in TIED_OPEN else text


def gate_rows(names, result, window):
    rows = []
    for number, gate in enumerate(names["gates"]):
        domain = result["gate_domain"][number]
        cycles = window.cycles[domain]
        open_share = window.open[number] / cycles if cycles else 0.0
        change_share = window.change[number] / cycles if cycles else 0.0
        bits = result["register_bits"][number]
        idle = cycles > 0 and window.open[number] == cycles and 2 * window.change[number] < cycles
        rows.append({"gate": gate["path"], "clock": result["domain_names"].get(domain, "?"), "bits": bits,
                     "open": open_share, "change": change_share, "cycles": cycles, "idle": idle,
                     "enable": enable_source(gate["enable"])})
    rows.sort(key=lambda row: (-row["bits"] * row["open"], row["gate"]))
    return rows


def print_gates(rows, window, limit, out):
    out.write(f"GATES {window.name}: {window.adc_edges} adc_clk cycles "
              f"({window.first_edge / 1000:.0f} to {window.end_ps / 1000:.0f} ns)\n")
    out.write(f"{'gate':58} {'clock':10} {'bits':>5} {'open':>6} {'change':>6} {'idle':4} enable\n")
    for row in rows[:limit]:
        out.write(f"{row['gate']:58} {row['clock']:10} {row['bits']:5d} {row['open']:6.3f} {row['change']:6.3f} "
                  f"{'*' if row['idle'] else '':4} {row['enable'][:70]}\n")
    bits = sum(row["bits"] for row in rows)
    weighted = sum(row["bits"] * row["open"] for row in rows)
    out.write(f"{len(rows)} gates, {bits} register bits, {weighted:.0f} bits clocked a cycle on average, "
              f"{sum(row['idle'] for row in rows)} open every cycle with registers changing in under half\n\n")


def write_gates(rows, path):
    with open(path, "w") as out:
        out.write("gate\tclock\tregister_bits\topen_share\tchange_share\tcycles\topen_idle\tenable\n")
        for row in rows:
            out.write(f"{row['gate']}\t{row['clock']}\t{row['bits']}\t{row['open']:.4f}\t{row['change']:.4f}\t"
                      f"{row['cycles']}\t{int(row['idle'])}\t{row['enable']}\n")


def macro_table(result, windows, out, path):
    out.write("MACROS: reads, reads whose data is used, writes\n")
    out.write(f"{'macro':40} {'kind':9}" + "".join(f" {window.name + ' reads/used/writes':>28}" for window in windows)
              + "\n")
    with open(path, "w") as table:
        table.write("macro\tkind" + "".join(f"\t{window.name}_reads\t{window.name}_used\t{window.name}_writes"
                                            for window in windows) + "\n")
        for macro in result["macros"]:
            name = macro["path"]
            counts = [(window.reads[name], window.used[name], window.writes[name]) for window in windows]
            shown = ["/".join(map(str, count)) if window.first_edge is not None else "-"
                     for count, window in zip(counts, windows)]
            out.write(f"{name:40} {macro['kind']:9}" + "".join(f" {text:>28}" for text in shown) + "\n")
            table.write(f"{name}\t{macro['kind']}" + "".join("\t" + "\t".join(map(str, count)) for count in counts)
                        + "\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Clock gate and SRAM activity from a trace of the workload run.")
    parser.add_argument("--design", help="design description with the RTL file list and top")
    parser.add_argument("--names", help="gates, registers and macros to expect, instead of the RTL")
    parser.add_argument("--write-names", help="write the gates, registers and macros found in the RTL")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--log", required=True, help="log of the same run, with its FIGURE lines")
    parser.add_argument("--dut", default="activity_top.bench.dut", help="scope of the chip in the trace")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--windows", default="second,peak,workload",
                        help="windows of the run's FIGURE lines: second, peak, workload")
    parser.add_argument("--window", action="append", default=[],
                        help="another window, NAME=FROM:TO in ns, with edges at both ends included")
    parser.add_argument("--rows", type=int, default=25)
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args()

    failures = Failures()
    if args.names:
        names = read_names(args.names, failures)
    elif args.design:
        design = json.load(open(args.design))
        names = elaborate(read_modules(design["files"]), design["top"])
    else:
        parser.error("--design or --names is needed")
    if args.write_names:
        write_names(names, args.write_names)
    if not names["gates"] or not names["macros"]:
        failures.add("no clock gate or no macro to look for")

    # WINDOWS
    try:
        figures = read_figures(args.log, failures)
    except OSError as error:
        failures.add(f"{args.log}: {error.strerror}")
        figures = {}
    period_ps = round(args.period_ns * 1000)
    windows = []
    chosen = args.windows.split(",") if args.windows else []
    for name in chosen:
        if name not in FIGURE_WINDOWS and name != "workload":
            parser.error(f"--windows names {name}, which is not second, peak or workload")
    for name, (start, end) in FIGURE_WINDOWS.items():
        if name not in chosen:
            continue
        if start in figures and end in figures:
            windows.append(Window(name, figures[start] * 1000, figures[end] * 1000, True))
        else:
            failures.add(f"{args.log}: no FIGURE {start} or {end}")
    # The workload starts at its own FIGURE line, or in a log without one at
    # the first edge after the reset pin rises.
    reset_window = Window("workload", None, figures.get("workload_end_ns", 0) * 1000, False)
    if "workload_start_ns" in figures:
        reset_window.start_ps = figures["workload_start_ns"] * 1000
    if "workload" in chosen:
        windows.append(reset_window)
        if "workload_end_ns" not in figures:
            failures.add(f"{args.log}: no FIGURE workload_end_ns")
    for text in args.window:
        spec = re.fullmatch(r"(\w+)=([0-9.]+):([0-9.]+)", text)
        if not spec:
            parser.error(f"--window {text} is not NAME=FROM:TO")
        windows.append(Window(spec.group(1), round(float(spec.group(2)) * 1000), round(float(spec.group(3)) * 1000),
                              False))

    result = analyze(args.trace, args.dut, names, windows, period_ps, reset_window, failures)

    if result is not None:
        out = sys.stdout
        for window in windows:
            if window.first_edge is None:
                out.write(f"GATES {window.name}: not in the trace\n\n")
                continue
            rows = gate_rows(names, result, window)
            write_gates(rows, f"{args.out}/gates_{window.name}.tsv")
            print_gates(rows, window, args.rows, out)
        macro_table(result, windows, out, f"{args.out}/macros.tsv")
        if names["ungated"]:
            out.write("Registers behind no gate: " + ", ".join(register["path"] for register in names["ungated"]) + "\n")

    for message in failures.messages:
        print(f"ACTIVITY ERROR {message}")
    if failures.dropped:
        print(f"ACTIVITY ERROR and {failures.dropped} more")
    print("ACTIVITY FAIL" if failures.messages else "ACTIVITY PASS")
    return 1 if failures.messages else 0


if __name__ == "__main__":
    sys.exit(main())
