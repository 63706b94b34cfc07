#!/usr/bin/env python3
"""Splice the nets that a metal-only patch routed into the start DEF."""

import argparse
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_ORDER = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


# PATCH FILE
def read_patch(path):
    lines = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            fail(f"{path}:{number} is not instance, pin, old net, new net")
        lines.append(fields)
    return lines


# DEF NETS
def split_nets(text, path):
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        fail(f"{path} has no NETS section")
    body = text[start.end():end.start()]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    if len(order) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} nets and holds {len(order)}")
    return text[:start.start()], order, entries, text[end.start():]


def connections(entry):
    head = entry.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry, widths):
    """Segments, rectangles and vias of a net's regular wiring."""
    if "+ ROUTED" not in entry:
        return [], [], []
    text = entry.split("+ ROUTED", 1)[1]
    text = re.sub(r"\+ USE \w+|;", " ", text)
    segments, rects, vias = [], [], []
    for path in re.split(r"\bNEW\b", text):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens.pop(0)
        if layer not in widths:
            fail(f"unknown routing layer {layer}")
        point = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if point is not None:
                    segments.append((layer, point, (x, y), extension))
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                rects.append((layer, (point[0] + values[0], point[1] + values[1],
                                      point[0] + values[2], point[1] + values[3])))
                index += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                fail(f"routing keyword {token} is not handled")
            elif token == "TAPER":
                index += 1
            else:
                vias.append((token, point))
                index += 1
    return segments, rects, vias


def segment_rect(segment, widths):
    layer, (x1, y1), (x2, y2), _ = segment
    half = widths[layer] // 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def subtract(rect, cutter):
    x1, y1, x2, y2 = rect
    a1, b1, a2, b2 = cutter
    if a1 >= x2 or a2 <= x1 or b1 >= y2 or b2 <= y1:
        return [rect]
    pieces = []
    if b1 > y1:
        pieces.append((x1, y1, x2, b1))
    if b2 < y2:
        pieces.append((x1, b2, x2, y2))
    top, bottom = min(y2, b2), max(y1, b1)
    if a1 > x1:
        pieces.append((x1, bottom, a1, top))
    if a2 < x2:
        pieces.append((a2, bottom, x2, top))
    return pieces


def covered(rect, cutters):
    left = [rect]
    for cutter in cutters:
        left = [piece for part in left for piece in subtract(part, cutter)]
        if not left:
            return True
    return not left


def shapes(entry, widths):
    segments, rects, vias = routing(entry, widths)
    boxes = {}
    for segment in segments:
        boxes.setdefault(segment[0], []).append(segment_rect(segment, widths))
    for layer, rect in rects:
        boxes.setdefault(layer, []).append(rect)
    return segments, boxes, vias


def cut_layer(via):
    match = re.match(r"(TopVia\d|Via\d)", via)
    if match:
        return match.group(1)
    match = re.match(r"via(\d)_", via)
    if match:
        return CUT_ORDER[int(match.group(1)) - 1]
    fail(f"via {via} has no known cut layer")


def lengths(segments):
    total = {}
    for layer, (x1, y1), (x2, y2), _ in segments:
        total[layer] = total.get(layer, 0) + abs(x2 - x1) + abs(y2 - y1)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--markers", required=True, help="the router's marker report of the scratch session")
    args = parser.parse_args()

    widths = {}
    lef = open(args.tech_lef).read()
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", lef, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", match.group(2), re.M)
        if width and "ROUTING" in match.group(2):
            widths[match.group(1)] = round(float(width.group(1)) * 1000)
    top = LAYER_ORDER.index(args.top_layer)
    allowed_layers = LAYER_ORDER[:top + 1]
    allowed_cuts = CUT_ORDER[:top]

    patch = read_patch(args.patch)
    old_nets = {line[2] for line in patch if line[2] != "-"}
    new_nets = {line[3] for line in patch if line[3] != "-"}
    patched = old_nets | new_nets

    # The scratch session's held nets are special wiring cut into boxes, which
    # the router's last check flags throughout. Only a marker that names a
    # patched net concerns the patch.
    markers = 0
    for marker in open(args.markers).read().split("violation type:")[1:]:
        sources = re.search(r"srcs:(.*)", marker)
        names = {word.split(":", 1)[1] for word in sources.group(1).split() if ":" in word} if sources else set()
        if names & patched:
            markers += 1
            print("marker on a patched net:" + marker.rstrip())

    base_text = open(args.base).read()
    routed_text = open(args.routed).read()
    head, base_order, base_nets, tail = split_nets(base_text, args.base)
    _, _, routed_nets, _ = split_nets(routed_text, args.routed)

    rows = []
    for name in sorted(patched):
        if name not in routed_nets:
            fail(f"the routed DEF has no net {name}")
        entry = routed_nets[name]
        segments, boxes, vias = shapes(entry, widths)
        if name not in base_nets:
            kind = "new"
        elif name in old_nets:
            kind = "routed again"
        else:
            kind = "branch"
        if not segments and not vias and not boxes:
            fail(f"net {name} has no wiring after the patch")
        for layer in boxes:
            if layer not in allowed_layers:
                fail(f"net {name} has wire on {layer}, above {args.top_layer}")
        for via, _ in vias:
            if cut_layer(via) not in allowed_cuts:
                fail(f"net {name} has a via {via} above {args.top_layer}")

        # A branch keeps every old shape and via.
        added = lengths(segments)
        added_vias = {}
        for via, _ in vias:
            added_vias[cut_layer(via)] = added_vias.get(cut_layer(via), 0) + 1
        if kind == "routed again":
            _, old_boxes, old_vias = shapes(base_nets[name], widths)
            held = [layer for layer in old_boxes if layer not in allowed_layers]
            held += [cut_layer(via) for via, _ in old_vias if cut_layer(via) not in allowed_cuts]
            if held:
                fail(f"net {name} is routed again but had wire on {held[0]}, a held layer")
        if kind == "branch":
            old_segments, old_boxes, old_vias = shapes(base_nets[name], widths)
            if connections(base_nets[name]) != sorted(set(connections(base_nets[name])) & set(connections(entry))):
                fail(f"branch net {name} lost a pin")
            missing = [via for via in old_vias if via not in vias]
            if missing:
                fail(f"branch net {name} lost {len(missing)} vias, first {missing[0]}")
            for layer, rects in old_boxes.items():
                for rect in rects:
                    if not covered(rect, boxes.get(layer, [])):
                        fail(f"branch net {name} lost wire on {layer} at {rect}")
            for layer, length in lengths(old_segments).items():
                added[layer] = added.get(layer, 0) - length
            for via, _ in old_vias:
                added_vias[cut_layer(via)] -= 1
        rows.append((name, kind, added, added_vias))
        base_nets[name] = entry

    order = base_order + sorted(new_nets - set(base_order))
    body = "".join(base_nets[name] for name in order)
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(order)} ;\n" + body + tail)

    with open(args.table, "w") as table:
        table.write("net\tkind\t" + "\t".join(f"{layer}_um" for layer in allowed_layers)
                    + "\t" + "\t".join(allowed_cuts) + "\n")
        for name, kind, added, added_vias in rows:
            table.write(f"{name}\t{kind}\t"
                        + "\t".join(f"{added.get(layer, 0) / 1000:.2f}" for layer in allowed_layers) + "\t"
                        + "\t".join(str(added_vias.get(cut, 0)) for cut in allowed_cuts) + "\n")
    print(open(args.table).read(), end="")
    print(f"drc_markers {markers}")
    if markers:
        fail(f"{markers} router markers name a patched net")
    print(f"SPLICE PASS: {len(rows)} nets from the patch, {len(new_nets - set(base_order))} of them new")


if __name__ == "__main__":
    main()
