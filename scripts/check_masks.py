#!/usr/bin/env python3
"""Holds a per-layer XOR of two layouts to the layers that may change."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--xor", required=True, help="table of the XOR, one line a layer and datatype")
    parser.add_argument("--changed", nargs="+", required=True,
                        help="layer names (as in the kit's layer properties, before the dot) that may differ")
    args = parser.parse_args()

    header = ["layer", "name", "first_polygons", "second_polygons", "xor_polygons", "xor_area_um2"]
    failures = []
    changed = []
    rows = 0
    with open(args.xor) as table:
        if table.readline().rstrip("\n").split("\t") != header:
            sys.exit("MASKS FAIL: %s has no XOR table header" % args.xor)
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                layer, name, first, second, polygons, area = fields
                first, second, polygons, area = int(first), int(second), int(polygons), float(area)
            except ValueError:
                sys.exit("MASKS FAIL: %s:%d cannot be read: %r" % (args.xor, number, line))
            rows += 1
            if polygons == 0:
                continue
            base_name = name.split(".")[0]
            text = "%s %s: %d polygons differ, %.3f um2 (%d and %d polygons)" % (layer, name, polygons, area,
                                                                                first, second)
            if base_name in args.changed:
                changed.append(text)
            else:
                failures.append(text)

    if rows == 0:
        sys.exit("MASKS FAIL: %s holds no layer" % args.xor)
    for text in changed:
        print("changed  " + text)
    for text in failures:
        print("FAIL: held layer differs: " + text)
    print("%d layers compared, %d changed, %d held layers differ" % (rows, len(changed), len(failures)))
    print("MASKS FAIL" if failures else "MASKS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
