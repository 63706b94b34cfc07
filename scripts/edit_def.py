#!/usr/bin/env python3

import argparse
import re
import sys


def read_chains(path):
    positions = {}
    with open(path) as table:
        next(table)
        for line in table:
            chain, position, _group, instance = line.rstrip("\n").split("\t")
            positions[(int(chain), int(position))] = instance
    return positions


def instance_name(reference, positions):
    # "@5:300" is the register at position 300 of chain 5.
    match = re.fullmatch(r"@(\d+):(\d+)", reference)
    if not match:
        return reference
    key = (int(match.group(1)), int(match.group(2)))
    if key not in positions:
        sys.exit(f"no position {key[1]} in chain {key[0]}")
    return positions[key]


def section(text, name):
    match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"no {name} section")
    return match.start(1), match.end(1)


def net_statements(text):
    start, end = section(text, "NETS")
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", text[start:end], re.S | re.M):
        yield match.group(1), start + match.start(), start + match.end()


def connection(inst, pin):
    return f"( {inst} {pin} )"


def move(text, inst, offset):
    # Moves a component by "DX,DY" in microns.
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dx, dy = (round(float(value) * units) for value in offset.split(","))
    start, end = section(text, "COMPONENTS")
    pattern = re.compile(r"(^\s*- %s \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))" % re.escape(inst), re.M)
    match = pattern.search(text, start, end)
    if not match:
        sys.exit(f"component {inst} not found")
    x, y = int(match.group(2)) + dx, int(match.group(3)) + dy
    print(f"{inst}: ({match.group(2)}, {match.group(3)}) -> ({x}, {y})")
    return text[:match.start(2)] + f"{x} {y}" + text[match.end(3):]


def join(text, inst, pin, source):
    # Takes INST/PIN off its net and puts it on the net of SOURCE
    # (INSTANCE/PIN).
    source_inst, source_pin = source.rsplit("/", 1)
    old = new = None
    for name, start, end in net_statements(text):
        body = text[start:end]
        if connection(inst, pin) in body:
            old = (name, start, end)
        if connection(source_inst, source_pin) in body:
            new = (name, start, end)
    if new is None:
        sys.exit(f"pin {source} is on no net")
    if old is not None and old[0] == new[0]:
        sys.exit(f"{inst}/{pin} is already on {new[0]}")

    # The later statement is edited first, so that the earlier one keeps its
    # offsets.
    edits = [(new[1], new[2], "add")] + ([(old[1], old[2], "remove")] if old else [])
    for start, end, action in sorted(edits, reverse=True):
        body = text[start:end]
        if action == "add":
            head = re.match(r"\s*- \S+", body).end()
            body = body[:head] + " " + connection(inst, pin) + body[head:]
        else:
            body = body.replace(" " + connection(inst, pin), "", 1)
        text = text[:start] + body + text[end:]
    print(f"{inst} {pin}: {old[0] if old else 'no net'} -> {new[0]}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--row", type=int, required=True, help="edit row to apply, from 1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    positions = read_chains(args.chains)
    rows = []
    with open(args.edits) as edits:
        header = edits.readline().rstrip("\n").split("\t")
        if header != ["edit", "instance", "pin", "target", "expect"]:
            sys.exit(f"{args.edits}: unexpected header {header}")
        for line in edits:
            if line.strip() and not line.startswith("#"):
                rows.append(line.rstrip("\n").split("\t"))
    if not 1 <= args.row <= len(rows):
        sys.exit(f"no edit row {args.row}")
    edit, inst, pin, target, expect = rows[args.row - 1]

    # EDIT
    # A target pin may name a register by its chain place, as @CHAIN:POSITION/PIN.
    text = open(args.def_file).read()
    if edit == "move":
        text = move(text, inst, target)
    elif edit == "join":
        source_inst, source_pin = target.rsplit("/", 1)
        text = join(text, inst, pin, instance_name(source_inst, positions) + "/" + source_pin)
    else:
        sys.exit(f"unknown edit {edit}")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"expect: {expect}")


if __name__ == "__main__":
    main()
