#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import subprocess
import sys

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def parse_view(text):
    parts = text.split(":")
    if len(parts) != 3 or not all(parts):
        sys.exit(f"view {text!r} is not FILE:KIND:SCOPE")
    return tuple(parts)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def commit_state(sources):
    """The commit, and whether tracked files under the sources differ from it."""
    head = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=no", "--", *sources)
    return head, "modified" if changes.strip() else "clean"


def read_cells(path):
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["master", "type", "instances", "netlists"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4 or not words[2].isdigit():
                sys.exit(f"{path}:{number}: cannot read {line.strip()!r}")
            cells[words[0]] = (words[1], int(words[2]), set(words[3].split(",")))
    return cells


def count_instances(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in VERILOG_WORDS:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def check_netlist(path, role, cells):
    """Faults of one netlist against the database's instances of each master."""
    file = os.path.basename(path)
    faults = []
    counts = count_instances(path)
    for master in sorted(set(counts) - set(cells)):
        faults.append(f"{file}: {master} is not a master of the database")
    for master, (_, instances, netlists) in sorted(cells.items()):
        expected = instances if role in netlists else 0
        if counts.get(master, 0) != expected:
            faults.append(f"{file}: {master} has {counts.get(master, 0)} instances, expected {expected}")
    return faults, counts


def type_summary(cells, counts_by_netlist):
    """Instances by master type in the database and in each netlist."""
    rows = {}
    for master, (kind, instances, _) in cells.items():
        row = rows.setdefault(kind, [0] * (1 + len(counts_by_netlist)))
        row[0] += instances
        for column, counts in enumerate(counts_by_netlist.values(), start=1):
            row[column] += counts.get(master, 0)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lvs-netlist", required=True)
    parser.add_argument("--sim-netlist", required=True)
    parser.add_argument("--views", nargs="+", required=True)
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    views = [parse_view(text) for text in args.views]
    faults = []

    # VIEWS
    for file, _, _ in views:
        path = os.path.join(args.dir, file)
        if not os.path.isfile(path):
            faults.append(f"missing view: {file}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty view: {file}")
    listed = {file for file, _, _ in views} | {os.path.basename(args.out)}
    for file in sorted(set(os.listdir(args.dir)) - listed):
        faults.append(f"not in the manifest: {file}")

    # NETLISTS
    cells = read_cells(args.cells)
    counts_by_netlist = {}
    for file, role in ((args.lvs_netlist, "lvs"), (args.sim_netlist, "sim")):
        path = os.path.join(args.dir, file)
        if not os.path.isfile(path):
            faults.append(f"missing netlist: {file}")
            continue
        netlist_faults, counts_by_netlist[role] = check_netlist(path, role, cells)
        faults += netlist_faults

    if len(counts_by_netlist) == 2:
        print("master type\tdatabase\tlvs\tsim")
        for kind, row in sorted(type_summary(cells, counts_by_netlist).items()):
            print("\t".join([kind] + [str(value) for value in row]))

    if faults:
        for fault in faults:
            print(fault)
        print("MANIFEST FAIL")
        sys.exit(1)

    # MANIFEST
    head, tree = commit_state(args.sources)
    with open(args.out, "w") as manifest:
        manifest.write("view\tkind\tcorner_or_mode\tcommit\ttree\tsha256\n")
        for file, kind, scope in views:
            digest = sha256(os.path.join(args.dir, file))
            manifest.write(f"{file}\t{kind}\t{scope}\t{head}\t{tree}\t{digest}\n")
    print("MANIFEST PASS")


if __name__ == "__main__":
    main()
