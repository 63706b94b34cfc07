#!/usr/bin/env python3
"""Write a small layout for the antenna check's bad case and its pair.

An inverter's input runs on a long Metal2 wire, with or without the kit's
antenna diode joined to that wire on Metal2. Both are built from the kit's
own cell layouts, under the chip's top cell name.
"""
import argparse
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
PIN_TEXT = (8, 25)
GATPOLY = (5, 0)
ACTIV = (1, 0)


def fail(message):
    print(f"ANTENNA CASE FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def pin_shape(layout, cell, pin):
    """The Metal1 shape under the pin's label."""
    metal1 = layout.layer(*METAL1)
    label = None
    for shape in cell.shapes(layout.layer(*PIN_TEXT)).each():
        if shape.is_text() and shape.text_string == pin:
            label = db.Point(shape.text.x, shape.text.y)
    if label is None:
        fail(f"{cell.name} has no label {pin}")
    for shape in cell.shapes(metal1).each():
        if shape.polygon.inside(label):
            return shape.polygon.bbox()
    fail(f"{cell.name} has no Metal1 under its label {pin}")


def gate_area_um2(layout, cell):
    region = db.Region(cell.begin_shapes_rec(layout.layer(*GATPOLY)))
    region &= db.Region(cell.begin_shapes_rec(layout.layer(*ACTIV)))
    return region.area() * layout.dbu * layout.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="the kit's standard-cell GDS")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def-out", required=True, help="the placement and net of the case, for the report")
    parser.add_argument("--diode", action="store_true", help="join the antenna diode to the wire")
    parser.add_argument("--wire-um", type=float, default=400.0)
    args = parser.parse_args()

    if not os.path.isfile(args.cells):
        fail(f"no file {args.cells}")
    layout = db.Layout()
    layout.read(args.cells)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        fail("the cell library lacks sg13g2_inv_1 or sg13g2_antennanp")

    # PLACEMENT
    top = layout.create_cell("edm_chip")
    um = int(round(1 / layout.dbu))
    wire_length = int(args.wire_um * um)
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(0, 0)))
    diode_at = db.Trans(wire_length - 4 * um, 0)
    components = [("u_inverter", "sg13g2_inv_1", 0)]
    if args.diode:
        components.append(("u_diode", "sg13g2_antennanp", diode_at.disp.x))
    if args.diode:
        top.insert(db.CellInstArray(diode.cell_index(), diode_at))

    # WIRE
    # A via on the input pin and a Metal2 wire to the far end, where the
    # diode's pin takes a via of its own.
    via = int(0.19 * um)
    width = int(0.2 * um)
    start = pin_shape(layout, inverter, "A").center()
    end = diode_at * pin_shape(layout, diode, "A").center()
    for point in (start, end):
        top.shapes(layout.layer(*VIA1)).insert(db.Box(point.x - via // 2, point.y - via // 2,
                                                      point.x + via // 2, point.y + via // 2))
        top.shapes(layout.layer(*METAL1)).insert(db.Box(point.x - via, point.y - via, point.x + via, point.y + via))
    top.shapes(layout.layer(*METAL2)).insert(db.Box(start.x - via, start.y - width // 2,
                                                    end.x + via, start.y + width // 2))
    if end.y != start.y:
        top.shapes(layout.layer(*METAL2)).insert(db.Box(end.x - width // 2, min(start.y, end.y) - via,
                                                        end.x + width // 2, max(start.y, end.y) + via))

    ratio = wire_length * width * layout.dbu * layout.dbu / gate_area_um2(layout, inverter)
    with open(args.def_out, "w") as text:
        text.write(f"VERSION 5.8 ;\nDESIGN edm_chip ;\nUNITS DISTANCE MICRONS {um} ;\n")
        text.write(f"DIEAREA ( 0 0 ) ( {wire_length + 10 * um} {5 * um} ) ;\n")
        text.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x in components:
            text.write(f"    - {name} {master} + PLACED ( {x} 0 ) N ;\n")
        text.write("END COMPONENTS\nNETS 1 ;\n    - wire ( u_inverter A )")
        text.write(" ( u_diode A )" if args.diode else "")
        text.write(" + USE SIGNAL ;\nEND NETS\nEND DESIGN\n")

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    print(f"ANTENNA CASE {'with' if args.diode else 'without'} diode: Metal2 to gate area about {ratio:.0f}")


if __name__ == "__main__":
    main()
