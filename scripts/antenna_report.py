#!/usr/bin/env python3
"""Judge the stricter antenna deck's report and sort its gates by kind of net."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import check_floorplan as floorplan

# The deck's cumulative ratio for each rule, by the layer in the rule's name
RATIO_OF_LAYER = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
KINDS = ["into an SRAM", "driven by an SRAM", "pad net", "core net", "filler cell", "not in a cell"]
# The kit's fillers hold dummy gates joined to the rails.
FILLER_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")


def fail(text):
    print(f"ANTENNA FAIL: {text}")
    sys.exit(1)


# INPUTS

def read_report(path):
    """Categories with their limits, and items with polygon box and values."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        found = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", text)
        limits[name] = float(found.group(1)) if found else None
    if not limits:
        fail(f"{path} holds no rule categories")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = {}
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            polygon = re.match(r"polygon: \((.*)\)", text)
            prop = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if polygon:
                points = [tuple(float(v) for v in pair.split(",")) for pair in polygon.group(1).split(";")]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
            elif prop:
                values[prop.group(1)] = float(prop.group(2))
            else:
                fail(f"unread value in {category}: {text[:80]}")
        if category not in limits:
            fail(f"item of an unknown category {category}")
        if box is None:
            fail(f"item of {category} without a polygon")
        items.append((category, box, values))
    return limits, items


def read_lef_pins(paths):
    """Input pins of each macro with their shapes, and each macro's output pins."""
    inputs = {}
    outputs = {}
    for path in paths:
        macro = pin = direction = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs.setdefault(macro, {})
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    direction = None
                elif words[0] == "DIRECTION" and pin:
                    direction = words[1]
                    if direction == "OUTPUT":
                        outputs[macro].add(pin)
                elif words[0] == "RECT" and pin and direction == "INPUT":
                    numbers = [float(w) for w in words[1:5]]
                    inputs[macro].setdefault(pin, []).append(numbers)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return inputs, outputs


# GEOMETRY

def transform(rect, position, size):
    """A master's rectangle placed as the component is, for the row orientations."""
    x, y, orientation = position
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orientation in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (x + x0, y + y0, x + x1, y + y1)


def distance(point, rect):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return (dx * dx + dy * dy) ** 0.5


class Places:
    """Components on a coarse grid, to find the one under a point."""

    def __init__(self, components, sizes, step=50.0):
        self.step = step
        self.cells = {}
        self.boxes = {}
        for name, (master, position) in components.items():
            if position is None or master not in sizes:
                continue
            box = floorplan.box_of(position, sizes[master])
            self.boxes[name] = box
            for i in range(int(box[0] // step), int(box[2] // step) + 1):
                for j in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.cells.setdefault((i, j), []).append(name)

    def under(self, point):
        found = [name for name in self.cells.get((int(point[0] // self.step), int(point[1] // self.step)), [])
                 if self.boxes[name][0] <= point[0] <= self.boxes[name][2]
                 and self.boxes[name][1] <= point[1] <= self.boxes[name][3]]
        if not found:
            return None
        return min(found, key=lambda n: (self.boxes[n][2] - self.boxes[n][0]) * (self.boxes[n][3] - self.boxes[n][1]))


# KINDS OF NET

def is_sram(master):
    return master.startswith("RM_IHPSG13_")


def is_pad(master):
    return master.startswith("sg13g2_IOPad")


def net_kind(net, net_pins, components, outputs):
    pins = net_pins.get(net, [])
    if any(inst != "PIN" and is_sram(components[inst][0]) and pin in outputs.get(components[inst][0], ())
           for inst, pin in pins if inst in components):
        return "driven by an SRAM"
    if any(inst == "PIN" or (inst in components and is_pad(components[inst][0])) for inst, pin in pins):
        return "pad net"
    return "core net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--exceptions", help="gates allowed to stand: instance, pin, highest ratio, reason")
    parser.add_argument("--table", required=True, help="every reported gate, worst first")
    args = parser.parse_args()

    limits, items = read_report(args.lyrdb)
    units, _, sections = floorplan.def_sections(args.def_path)
    components = floorplan.read_components(sections.get("COMPONENTS", []), units)
    if not components:
        fail(f"{args.def_path} has no components")
    net_pins = {}
    pin_net = {}
    for statement in sections.get("NETS", []):
        name = statement.split()[1]
        head = statement.split("+")[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            net_pins.setdefault(name, []).append((inst, pin))
            pin_net[(inst, pin)] = name
    sizes = floorplan.read_lef_sizes(args.lef)
    inputs, outputs = read_lef_pins(args.lef)
    places = Places(components, sizes)

    allowed = {}
    if args.exceptions:
        with open(args.exceptions) as text:
            for line in text:
                if not line.strip() or line.startswith("#"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"unread exception line: {line.strip()}")
                allowed[(fields[0], fields[1])] = (float(fields[2]), fields[3])

    # GATES
    # A gate is reported once for each layer whose cumulative ratio reaches
    # the report threshold. Each gate keeps its worst share of a limit.
    gates = {}
    for category, box, values in items:
        limit = limits[category]
        rule = re.match(r"Ant\.([a-i])(?:_(\w+))?$", category)
        if rule is None or limit is None:
            fail(f"rule {category} without a limit")
        if rule.group(2):
            key = RATIO_OF_LAYER.get(rule.group(2))
            if key is None or key not in values:
                fail(f"{category} item without its ratio {key}")
            ratio = values[key]
        else:
            ratio = limit
        center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        inst = places.under(center)
        pin = net = "-"
        kind = "not in a cell"
        if inst is not None:
            master, position = components[inst]
            if is_sram(master):
                kind = "into an SRAM"
            elif master.startswith(FILLER_PREFIXES):
                kind = "filler cell"
            shapes = inputs.get(master, {})
            if shapes:
                pin = min(shapes, key=lambda p: min(distance(center, transform(r, position, sizes[master]))
                                                    for r in shapes[p]))
                net = pin_net.get((inst, pin), "-")
            if kind not in ("into an SRAM", "filler cell"):
                kind = net_kind(net, net_pins, components, outputs)
        key = (inst or f"({center[0]:.2f} {center[1]:.2f})", pin)
        share = ratio / limit
        if key not in gates or share > gates[key]["share"]:
            gates[key] = {"share": share, "ratio": ratio, "limit": limit, "rule": category, "kind": kind, "net": net}

    # VERDICT
    violations = []
    standing = []
    for key, gate in gates.items():
        if gate["ratio"] < gate["limit"]:
            continue
        if key in allowed and gate["ratio"] <= allowed[key][0]:
            standing.append((key, gate, allowed[key][1]))
        else:
            violations.append((key, gate))

    with open(args.table, "w") as table:
        table.write("instance\tpin\tnet\tkind\trule\tratio\tlimit\n")
        for key, gate in sorted(gates.items(), key=lambda entry: -entry[1]["share"]):
            table.write(f"{key[0]}\t{key[1]}\t{gate['net']}\t{gate['kind']}\t{gate['rule']}\t"
                        f"{gate['ratio']:.1f}\t{gate['limit']:.0f}\n")

    thresholds = sorted({round(gate["limit"]) for gate in gates.values()})
    print(f"{len(items)} reported items, {len(gates)} gates at a quarter of a limit or more")
    print(f"{'kind of net':20s} {'gates':>6s} {'worst ratio':>12s} {'limit':>6s}  gate")
    for kind in KINDS:
        members = [(key, gate) for key, gate in gates.items() if gate["kind"] == kind]
        if not members:
            print(f"{kind:20s} {0:6d} {'-':>12s} {'-':>6s}  under a quarter of every limit")
            continue
        key, gate = max(members, key=lambda entry: entry[1]["share"])
        print(f"{kind:20s} {len(members):6d} {gate['ratio']:12.1f} {gate['limit']:6.0f}  "
              f"{key[0]}/{key[1]} ({gate['rule']}, net {gate['net']})")
    for key, gate, reason in standing:
        print(f"stands: {key[0]}/{key[1]} {gate['rule']} ratio {gate['ratio']:.1f}: {reason}")
    for key, gate in violations:
        print(f"violation: {key[0]}/{key[1]} {gate['rule']} ratio {gate['ratio']:.1f} against {gate['limit']:.0f} "
              f"({gate['kind']}, net {gate['net']})")
    unused = set(allowed) - {key for key, _, _ in standing}
    for key in sorted(unused):
        print(f"exception with no gate over its limit: {key[0]}/{key[1]}")
    if thresholds == [] and items:
        fail("no limits read")
    print(f"{len(violations)} violations, {len(standing)} standing")
    print("ANTENNA FAIL" if violations or unused else "ANTENNA PASS")
    return 1 if violations or unused else 0


if __name__ == "__main__":
    sys.exit(main())
