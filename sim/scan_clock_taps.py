#!/usr/bin/env python3

import argparse
import sys


def read_instances(path):
    instances = []
    with open(path) as table:
        header = next(table, "").rstrip("\n").split("\t")
        if header != ["chain", "position", "group", "instance"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(field.isdigit() for field in fields[:3]) or not fields[3]:
                sys.exit(f"{path}:{number}: cannot read {line.rstrip()!r}")
            instances.append(fields[3].replace("\\[", "[").replace("\\]", "]"))
    if not instances:
        sys.exit(f"{path}: no registers")
    if len(set(instances)) != len(instances):
        sys.exit(f"{path}: an instance is listed twice")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    instances = read_instances(args.chains)

    # One process per register, in the order of the chain table, which the
    # testbench reads for the groups. The netlist names are escaped, so each
    # name ends with a space before the pin.
    lines = [
        "module scan_clock_taps;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int WATCHED = {len(instances)};",
        "",
    ]
    for index, name in enumerate(instances):
        pin = f"scan_tb.dut.\\{name} .CLK"
        lines.append(f"  always @({pin}) scan_tb.clock_change({index}, {pin});")
    lines += ["", "endmodule", ""]

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(instances)} register clocks watched in {args.out}")


if __name__ == "__main__":
    main()
