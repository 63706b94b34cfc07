#!/usr/bin/env python3
"""Holds the spare-cell clusters of a layout to their table and tie rules."""

import argparse
import math
import re
import sys

import check_floorplan as floorplan

# Kinds of every cluster, by master.
CLUSTER_KINDS = {
    "sg13g2_nand2_1": 2,
    "sg13g2_and2_1": 1,
    "sg13g2_nor2_1": 2,
    "sg13g2_or2_1": 1,
    "sg13g2_inv_1": 2,
    "sg13g2_xor2_1": 1,
    "sg13g2_mux2_1": 1,
    "sg13g2_a21o_1": 1,
    "sg13g2_buf_2": 1,
    "sg13g2_dfrbp_1": 2,
    "sg13g2_antennanp": 1,
    "sg13g2_tielo": 3,
    "sg13g2_tiehi": 1,
}
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")
FLOP_MASTER = "sg13g2_dfrbp_1"
TIE_FANOUT = 8
REACH_UM = 200.0
REGISTER = re.compile(r"sg13g2_(s?dfr|sdfbb|dl[lh])")
TABLE_HEADER = ["cluster", "x_um", "y_um", "instance", "master", "inst_x_um", "inst_y_um", "orientation"]
DEF_ORIENTATION = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW",
                   "MYR90": "FE"}

failures = []


def fail(text):
    failures.append(text)


# READERS

def read_lef_pins(paths):
    """Class, size and signal pin directions of each master."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    master["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    master["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    master["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
    return masters


def read_components(statements, units):
    components = {}
    for statement in statements:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        if len(words) < 3:
            fail("cannot read the component statement %r" % statement[:80])
            continue
        position = None
        if place:
            position = (place.group(1), float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        components[words[1]] = (words[2], position)
    return components


def read_nets(statements):
    """Connections and use of each net, and the net of each instance pin."""
    nets = {}
    pin_net = {}
    for statement in statements:
        name = statement.split()[1]
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        use = re.search(r"\+ USE (\w+)", statement)
        nets[name] = {"pins": connections, "use": use.group(1) if use else "SIGNAL"}
        for inst, pin in connections:
            pin_net[(inst, pin)] = name
    return nets, pin_net


def read_table(path):
    clusters = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            sys.exit("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_HEADER) or fields[7] not in DEF_ORIENTATION:
                    raise ValueError
                cluster, x, y, inst, master, inst_x, inst_y, orientation = fields
                row = (inst, master, float(inst_x), float(inst_y), DEF_ORIENTATION[orientation])
                center = (float(x), float(y))
            except ValueError:
                sys.exit("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
            entry = clusters.setdefault(cluster, {"center": center, "members": []})
            if entry["center"] != center:
                sys.exit("%s:%d: cluster %s has two places" % (path, number, cluster))
            entry["members"].append(row)
    if not clusters:
        sys.exit("%s: no clusters" % path)
    return clusters


def read_chain_members(path):
    members = set()
    with open(path) as text:
        if text.readline().rstrip("\n").split("\t") != ["chain", "position", "group", "instance"]:
            sys.exit("%s: unexpected header" % path)
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit("%s:%d: cannot read %r" % (path, number, line.rstrip("\n")))
            members.add(fields[3])
    return members


# CHECKS

def check_members(clusters, components):
    owner = {}
    for cluster, entry in sorted(clusters.items()):
        kinds = {}
        for inst, master, x, y, orientation in entry["members"]:
            if inst in owner:
                fail("spare %s is listed twice" % inst)
            owner[inst] = cluster
            kinds[master] = kinds.get(master, 0) + 1
            if inst not in components:
                fail("spare %s of cluster %s is missing" % (inst, cluster))
                continue
            placed_master, position = components[inst]
            if placed_master != master:
                fail("spare %s is a %s, not the %s of the table" % (inst, placed_master, master))
            if position is None or position[0] != "FIXED":
                fail("spare %s is not FIXED" % inst)
            elif abs(position[1] - x) > 1e-3 or abs(position[2] - y) > 1e-3 or position[3] != orientation:
                fail("spare %s is not at its place: (%.3f, %.3f) %s, table (%.3f, %.3f) %s"
                     % (inst, position[1], position[2], position[3], x, y, orientation))
        if kinds != CLUSTER_KINDS:
            fail("cluster %s holds kinds that differ from the cluster contents" % cluster)
        placed = {name for name in components if name.startswith(cluster + "_")}
        listed = {m[0] for m in entry["members"]}
        if placed != listed:
            fail("cluster %s differs from the table: %d placed spares, %d listed" % (cluster, len(placed), len(listed)))
    for name in components:
        if name.startswith("spare_") and name not in owner and not any(name.startswith(c + "_") for c in clusters):
            fail("spare %s belongs to no cluster of the table" % name)
    return owner


def direction(connection, components, masters):
    inst, pin = connection
    if inst == "PIN" or inst not in components:
        return "PORT"
    return masters.get(components[inst][0], {"pins": {}})["pins"].get(pin, {}).get("direction")


def read_patch(path):
    """Net of each pin that a metal-only patch reconnects."""
    used = {}
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4:
                sys.exit("%s:%d: not instance, pin, old net, new net" % (path, number))
            used[(words[0], words[1])] = words[3]
    return used


def check_wiring(clusters, owner, components, masters, nets, pin_net, used):
    tie_loads = []
    for inst, cluster in sorted(owner.items()):
        if inst not in components:
            continue
        master = masters.get(components[inst][0])
        if master is None:
            fail("master %s of spare %s is in no LEF" % (components[inst][0], inst))
            continue
        for pin, info in sorted(master["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((inst, pin))
            if (inst, pin) in used:
                if (net or "-") != used[(inst, pin)]:
                    fail("spare %s/%s is on net %s, not on %s as the patch says" % (inst, pin, net or "-",
                                                                                  used[(inst, pin)]))
                continue
            connections = nets[net]["pins"] if net else []
            others = [c for c in connections if c != (inst, pin)]
            if info["direction"] == "OUTPUT" and components[inst][0] in TIE_MASTERS:
                loads = [c for c in others if c[0] != "PIN"]
                tie_loads.append((len(loads), inst))
                if len(loads) > TIE_FANOUT:
                    fail("tie %s drives %d inputs, over %d" % (inst, len(loads), TIE_FANOUT))
                if any(c[0] == "PIN" for c in others):
                    fail("tie %s drives a port" % inst)
            elif info["direction"] == "OUTPUT":
                if others:
                    fail("spare %s/%s drives net %s" % (inst, pin, net))
            elif info["direction"] == "INPUT":
                sources = [c for c in others if direction(c, components, masters) != "INPUT"]
                tied = (len(sources) == 1 and components[sources[0][0]][0] in TIE_MASTERS
                        and owner.get(sources[0][0]) == cluster)
                if not tied:
                    fail("spare %s/%s is not tied to a tie of its own cluster" % (inst, pin))
                if net and nets[net]["use"] == "CLOCK":
                    fail("spare %s/%s is on clock net %s" % (inst, pin, net))
            else:
                fail("pin %s of %s has no direction in the LEF" % (pin, components[inst][0]))
    return max(tie_loads, default=(0, "none"))


def check_flops(owner, components, chain_members):
    for inst in sorted(owner):
        if inst in chain_members:
            fail("spare %s is on a scan chain" % inst)
    flops = [inst for inst in owner if components.get(inst, ("",))[0] == FLOP_MASTER]
    return len(flops)


def farthest_register(clusters, components):
    centers = [entry["center"] for entry in clusters.values()]
    farthest = (0.0, "none")
    for name, (master, position) in components.items():
        if name.startswith("spare_") or not REGISTER.match(master) or position is None:
            continue
        x, y = position[1], position[2]
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centers)
        farthest = max(farthest, (distance, name))
    return farthest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", help="patch file whose spare pins are held to its nets instead")
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    clusters = read_table(args.spares)
    chain_members = read_chain_members(args.chains)
    units, _, sections = floorplan.def_sections(args.def_file)
    if not sections["COMPONENTS"] or not sections["NETS"]:
        sys.exit("%s: no components or nets" % args.def_file)
    components = read_components(sections["COMPONENTS"], units)
    nets, pin_net = read_nets(sections["NETS"])
    for master in set(m[1] for entry in clusters.values() for m in entry["members"]):
        if master not in masters or masters[master]["size"] is None:
            fail("master %s of the table is in no LEF" % master)

    owner = check_members(clusters, components)
    used = read_patch(args.patch) if args.patch else {}
    fanout, fanout_tie = check_wiring(clusters, owner, components, masters, nets, pin_net, used)
    flop_count = check_flops(owner, components, chain_members)
    distance, register = farthest_register(clusters, components)
    if distance > REACH_UM:
        fail("register %s is %.0f um from the nearest cluster, over %.0f um" % (register, distance, REACH_UM))

    # CLUSTERS
    for cluster, entry in sorted(clusters.items(), key=lambda item: int(re.sub(r"\D", "", item[0]) or 0)):
        kinds = {}
        for member in entry["members"]:
            kinds[member[1]] = kinds.get(member[1], 0) + 1
        print("%-10s (%7.1f, %7.1f) um  %2d cells  %s" % (cluster, entry["center"][0], entry["center"][1],
              len(entry["members"]), "kinds as specified" if kinds == CLUSTER_KINDS else "kinds differ"))

    # KINDS AND AREA
    print("%-18s %8s %6s %10s" % ("master", "per", "count", "area_um2"))
    spare_area = 0.0
    for master, per_cluster in CLUSTER_KINDS.items():
        count = sum(1 for entry in clusters.values() for m in entry["members"] if m[1] == master)
        width, height = masters.get(master, {}).get("size") or (0.0, 0.0)
        spare_area += count * width * height
        print("%-18s %8d %6d %10.1f" % (master, per_cluster, count, count * width * height))
    cell_area = 0.0
    for master, position in components.values():
        info = masters.get(master)
        if info and info["class"].startswith("CORE") and info["class"] != "CORE SPACER" and info["size"]:
            cell_area += info["size"][0] * info["size"][1]
    core, start = floorplan.check_utilization(floorplan.read_make_variables(args.outline), args.cells)
    floorplan.failures.clear()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print("clusters %d, spares %d, of which %d flops" % (len(clusters), len(owner), flop_count))
    if args.patch:
        spares_used = sorted(set(inst for inst, pin in used if inst in owner))
        print("used by the patch: %d pins of %d spares (%s)" % (sum(1 for inst, pin in used if inst in owner),
                                                                len(spares_used), ", ".join(spares_used)))
    print("spare area %.0f um2, %.2f%% of %.0f um2 of cells" % (spare_area, 100.0 * spare_area / max(cell_area, 1.0),
                                                               cell_area))
    print("utilization at the start %.1f%%, with spares %.1f%%" % (start, start + 100.0 * spare_area / core_area))
    print("largest tie fanout %d (%s), farthest register %.0f um (%s)" % (fanout, fanout_tie, distance, register))

    for text in failures[:40]:
        print("FAIL: " + text)
    if len(failures) > 40:
        print("FAIL: ... %d more" % (len(failures) - 40))
    print("SPARES PASS" if not failures else "SPARES FAIL: %d findings" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
