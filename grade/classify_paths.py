#!/usr/bin/env python3

import argparse
import collections
import csv
import sys

# CLASSES
# The first rule that matches a path's endpoint or startpoint names its class.
UNITS = [
    ("peak search", "u_peak."),
    ("correlator divider", "u_corr.u_frac_div."),
    ("tracker", "u_tracker."),
    ("pick", "u_pick."),
    ("correlator scale", "u_scale."),
    ("correlator stream", "u_stream."),
    ("correlator", "u_corr."),
    ("accumulator", "u_accum."),
    ("capture", "u_capture."),
    ("report", "u_report."),
    ("register file", "u_regs."),
    ("register ring", "u_ring."),
    ("memory BIST", "u_bist."),
    ("clock and reset", "u_clock_reset."),
]


def path_class(start, end):
    if "/" not in start and "." not in start:
        return "input port"
    if "/" not in end and "." not in end:
        return "output port"
    if ".u_macro" in start:
        return "SRAM read"
    if ".u_macro" in end:
        return "SRAM write"
    if ".u_lane." in end and ".sum[" in end:
        return "lane accumulator"
    if ".u_lane." in end:
        return "lane"
    for name, key in UNITS:
        if key in end:
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", nargs="+", required=True)
    args = parser.parse_args()

    rows = []
    for path in args.table:
        with open(path) as text:
            table = list(csv.DictReader(text, delimiter="\t"))
        if not table:
            print(f"{path}: no rows")
        for row in table:
            try:
                row["slack"] = float(row["slack_ns"])
            except (KeyError, ValueError):
                sys.exit(f"{path}: unreadable row {row}")
            rows.append(row)

    # ENDPOINTS BY CLASS
    for check in ("setup", "hold"):
        groups = collections.defaultdict(list)
        for row in rows:
            if row["check"] == check:
                groups[(row["mode"], row["corner"], path_class(row["startpoint"], row["endpoint"]))].append(row["slack"])
        print(f"{check}: endpoints below the bar")
        print(f"  {'mode':8s} {'corner':6s} {'class':18s} {'count':>6s} {'worst':>8s} {'total':>9s}")
        for key, slacks in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
            mode, corner, name = key
            total = sum(s for s in slacks if s < 0)
            print(f"  {mode:8s} {corner:6s} {name:18s} {len(slacks):6d} {min(slacks):8.3f} {total:9.2f}")
        if not groups:
            print("  none")

    # WORST SETUP PATHS
    setup = sorted((row for row in rows if row["check"] == "setup" and row["mode"] == "func"), key=lambda row: row["slack"])
    print("setup: the 20 worst functional endpoints")
    for row in setup[:20]:
        print(f"  {row['slack']:8.3f}  {path_class(row['startpoint'], row['endpoint']):18s} "
              f"{row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    main()
