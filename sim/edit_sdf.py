#!/usr/bin/env python3

import argparse
import re
import sys


def read_chains(path):
    positions = {}
    first_of_group = {}
    with open(path) as table:
        next(table)
        for line in table:
            chain, position, group, instance = line.rstrip("\n").split("\t")
            name = instance.replace("\\[", "[").replace("\\]", "]")
            positions[(int(chain), int(position))] = name
            first_of_group.setdefault((int(chain), int(group)), (int(position), name))
    return positions, first_of_group


def instance_name(reference, positions, first_of_group):
    # "@5:300" is the register at position 300 of chain 5, and "@5:g1" the
    # first register of group 1 in chain 5, whose predecessor is in group 2.
    match = re.fullmatch(r"@(\d+):(g?)(\d+)", reference)
    if not match:
        return reference
    chain = int(match.group(1))
    number = int(match.group(3))
    if match.group(2):
        if (chain, number) not in first_of_group:
            sys.exit(f"no group {number} in chain {chain}")
        position, name = first_of_group[(chain, number)]
        if position == 0:
            sys.exit(f"group {number} starts chain {chain}, so no crossing leads into it")
        return name
    if (chain, number) not in positions:
        sys.exit(f"no position {number} in chain {chain}")
    return positions[(chain, number)]


def sdf_name(name):
    # SDF escapes every character of a name that is not a letter, a digit or
    # an underscore.
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def set_values(text, delay):
    return re.sub(r"\(([-0-9.]*):([-0-9.]*):([-0-9.]*)\)",
                  lambda match: "(" + ":".join(delay if value else "" for value in match.groups()) + ")", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    positions, first_of_group = read_chains(args.chains)

    # EDITS
    # Each row gives a kind, an instance and a pin, and the delay in ns that
    # replaces every value of the matching rows: "interconnect" for the wires
    # that end at INSTANCE/PIN, "iopath" for the arcs of INSTANCE from PIN.
    edits = []
    with open(args.edits) as rows:
        for line in rows:
            if not line.strip() or line.startswith("#") or line.startswith("kind\t"):
                continue
            kind, reference, pin, delay = line.split()
            if kind not in ("interconnect", "iopath"):
                sys.exit(f"unknown kind {kind}")
            if float(delay) <= 0:
                sys.exit(f"delay {delay} is not positive")
            name = sdf_name(instance_name(reference, positions, first_of_group))
            edits.append({"kind": kind, "instance": name, "pin": pin, "delay": delay, "count": 0})

    instance = None
    with open(args.sdf) as sdf, open(args.out, "w") as out:
        for line in sdf:
            fields = line.split()
            if fields and fields[0].startswith("(INSTANCE"):
                instance = fields[1].rstrip(")") if len(fields) > 1 else ""
            for edit in edits:
                if edit["kind"] == "interconnect" and fields[:1] == ["(INTERCONNECT"]:
                    hit = fields[2] == edit["instance"] + "/" + edit["pin"]
                elif edit["kind"] == "iopath" and fields[:1] == ["(IOPATH"]:
                    hit = instance == edit["instance"] and fields[1] == edit["pin"]
                else:
                    hit = False
                if hit:
                    edit.setdefault("first", line.strip())
                    line = set_values(line, edit["delay"])
                    edit["count"] += 1
            out.write(line)

    for edit in edits:
        where = f"{edit['kind']} {edit['instance']}/{edit['pin']}"
        if edit["count"] == 0:
            print(f"{where}: no row")
        else:
            print(f"{where}: {edit['count']} rows set to {edit['delay']} ns, the first was {edit['first']}")
    if not edits or any(edit["count"] == 0 for edit in edits):
        sys.exit(1)


if __name__ == "__main__":
    main()
