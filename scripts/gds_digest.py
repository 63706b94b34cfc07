#!/usr/bin/env python3
"""SHA-256 of a GDS's content, independent of record order and write dates."""

import argparse
import hashlib
import sys

import klayout.db as db


def digest(path):
    layout = db.Layout()
    layout.read(path)
    total = hashlib.sha256()
    total.update(f"dbu {layout.dbu:.6f}\n".encode())
    layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype, index)
                    for index in layout.layer_indexes())
    for cell in sorted(layout.each_cell(), key=lambda c: c.name):
        lines = [f"cell {cell.name}"]
        for layer, datatype, index in layers:
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            if shapes:
                lines.append(f"layer {layer}/{datatype} {len(shapes)}")
                lines.extend(shapes)
        instances = sorted(f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}"
                           for inst in cell.each_inst())
        lines.append(f"instances {len(instances)}")
        lines.extend(instances)
        total.update(("\n".join(lines) + "\n").encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    for path in args.gds:
        print(f"{digest(path)}  {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
