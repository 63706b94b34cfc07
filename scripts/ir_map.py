#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Color steps, low to high drop, between these anchors
ANCHORS = ["#2c1a6e", "#2f6fdc", "#22c3c9", "#5bd05a", "#f0e442", "#f08a24", "#c21f1f", "#6e0b0b"]
STEPS = 15


def palette():
    anchors = np.array([[int(color[i:i + 2], 16) for i in (1, 3, 5)] for color in ANCHORS], dtype=float)
    places = np.linspace(0.0, len(ANCHORS) - 1.0, STEPS)
    channels = [np.interp(places, np.arange(len(ANCHORS)), anchors[:, channel]) for channel in range(3)]
    return ["#%02x%02x%02x" % tuple(int(round(channel[step])) for channel in channels) for step in range(STEPS)]


PALETTE = palette()

TILE_UM = 30.0
MARK_UM = 110.0


class MapError(Exception):
    pass


class Rail:
    def __init__(self, name, nominal, path):
        self.name = name
        self.nominal = nominal
        self.path = path


def read_rail(rail, die_width, die_height):
    try:
        with open(rail.path, newline="") as handle:
            text = handle.read()
    except OSError as error:
        raise MapError(f"{rail.path}: {error.strerror}")
    if not text.strip():
        raise MapError(f"{rail.path}: the file is empty")

    # The writer ends every row with a newline, so a file without one was cut off.
    if not text.endswith("\n"):
        raise MapError(f"{rail.path}: the last row has no line end, the file is cut short")

    rows = csv.reader(text.splitlines())
    header = next(rows)
    if header != HEADER:
        raise MapError(f"{rail.path}: header {','.join(header)}, expected {','.join(HEADER)}")

    instances = []
    points = []
    for number, row in enumerate(rows, start=2):
        if len(row) != len(HEADER):
            raise MapError(f"{rail.path} line {number}: {len(row)} fields, expected {len(HEADER)}")
        try:
            x, y, volts = (float(field) for field in row[3:6])
        except ValueError:
            raise MapError(f"{rail.path} line {number}: location or voltage is not a number")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            raise MapError(f"{rail.path} line {number}: location or voltage is not finite")
        if not (0.0 <= x <= die_width and 0.0 <= y <= die_height):
            raise MapError(f"{rail.path} line {number}: ({x}, {y}) um lies outside the die")
        instances.append(row[0])
        points.append((x, y, volts))
    if not points:
        raise MapError(f"{rail.path}: no pin rows after the header")

    table = np.array(points)
    rail.instances = instances
    rail.x = table[:, 0]
    rail.y = table[:, 1]
    rail.drop_mv = 1e3 * np.abs(table[:, 2] - rail.nominal)
    rail.worst = int(np.argmax(rail.drop_mv))
    rail.worst_mv = float(rail.drop_mv[rail.worst])
    rail.worst_count = int(np.count_nonzero(rail.drop_mv >= rail.worst_mv - 1e-6))


def report(rail):
    where = f"({rail.x[rail.worst]:.2f}, {rail.y[rail.worst]:.2f}) um"
    percent = f", {100.0 * rail.worst_mv / (1e3 * rail.nominal):.3f}% of {rail.nominal:g} V" if rail.nominal else ""
    print(f"{rail.name:4} worst drop {rail.worst_mv:.3f} mV{percent} at {rail.instances[rail.worst]} {where}, "
          f"{rail.worst_count} of {len(rail.instances)} pins at that value")


# DRAWING
# Each rail is a panel of tiles holding the largest drop of their pins,
# drawn as a layout and rendered by the layout viewer.
def draw(rails, title, output, width_px, die_width, die_height):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("IR_MAP")
    tile_layers = [layout.layer(index + 1, 0) for index in range(len(PALETTE))]
    outline_layer = layout.layer(100, 0)
    mark_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    label_layer = layout.layer(103, 0)

    scale_mv = max(rail.worst_mv for rail in rails)
    if scale_mv <= 0.0:
        scale_mv = 1.0
    gap = 0.2 * die_width
    columns = int(math.ceil(die_width / TILE_UM))
    rows = int(math.ceil(die_height / TILE_UM))

    for index, rail in enumerate(rails):
        left = index * (die_width + gap)

        # TILES
        column = np.minimum((rail.x / TILE_UM).astype(int), columns - 1)
        row = np.minimum((rail.y / TILE_UM).astype(int), rows - 1)
        tiles = np.full(columns * rows, -1.0)
        np.maximum.at(tiles, row * columns + column, rail.drop_mv)
        for tile in np.flatnonzero(tiles >= 0.0):
            level = min(int(tiles[tile] / scale_mv * len(PALETTE)), len(PALETTE) - 1)
            x = left + (tile % columns) * TILE_UM
            y = (tile // columns) * TILE_UM
            top.shapes(tile_layers[level]).insert(db.DBox(x, y, x + TILE_UM, y + TILE_UM))

        top.shapes(outline_layer).insert(db.DBox(left, 0.0, left + die_width, die_height))

        # WORST POINT
        x = left + rail.x[rail.worst]
        y = rail.y[rail.worst]
        arm = MARK_UM
        bar = MARK_UM / 6.0
        cross = db.DPolygon([db.DPoint(x - arm, y - bar), db.DPoint(x - bar, y - bar), db.DPoint(x - bar, y - arm),
                             db.DPoint(x + bar, y - arm), db.DPoint(x + bar, y - bar), db.DPoint(x + arm, y - bar),
                             db.DPoint(x + arm, y + bar), db.DPoint(x + bar, y + bar), db.DPoint(x + bar, y + arm),
                             db.DPoint(x - bar, y + arm), db.DPoint(x - bar, y + bar), db.DPoint(x - arm, y + bar)])
        top.shapes(mark_layer).insert(cross)
        label = f"{rail.worst_mv:.2f} mV"
        label_width = 90.0 * len(label) + 80.0
        label_left = x + arm if rail.x[rail.worst] + arm + label_width <= die_width else x - arm - label_width
        top.shapes(label_layer).insert(db.DBox(label_left, y + arm, label_left + label_width, y + arm + 190.0))
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(label_left + 40.0, y + arm + 40.0))))
        heading = f"{rail.name}, worst {rail.worst_mv:.2f} mV at ({rail.x[rail.worst]:.0f}, {rail.y[rail.worst]:.0f})"
        top.shapes(text_layer).insert(db.DText(heading, db.DTrans(db.DVector(left, die_height + 80.0))))

    total_width = len(rails) * die_width + (len(rails) - 1) * gap
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(0.0, die_height + 330.0))))

    # COLOR SCALE
    step = die_width / len(PALETTE)
    for level, layer in enumerate(tile_layers):
        top.shapes(layer).insert(db.DBox(level * step, -330.0, (level + 1) * step, -200.0))
    top.shapes(text_layer).insert(db.DText("0 mV", db.DTrans(db.DVector(0.0, -560.0))))
    top.shapes(text_layer).insert(db.DText(f"{scale_mv:.2f} mV drop", db.DTrans(db.DVector(die_width - 4.0 * step,
                                                                                          -560.0))))

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-color", "#000000"), ("text-font", "0"), ("drawing-workers", "1")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(layer, color, color, 0) for layer, color in zip(tile_layers, PALETTE)]
    styles += [(outline_layer, "#000000", "#000000", 1), (mark_layer, "#ffffff", "#000000", 0),
               (label_layer, "#ffffff", "#000000", 0), (text_layer, "#ffffff", "#ffffff", 0)]
    for layer, fill, frame, hollow in styles:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    margin = 0.03 * total_width
    target = db.DBox(-margin, -650.0, total_width + margin, die_height + 560.0)
    height_px = int(round(width_px * target.height() / target.width()))
    view.save_image_with_options(output, width_px, height_px, 1, 1, 0, target, False)
    if not os.path.isfile(output) or os.path.getsize(output) == 0:
        raise MapError(f"{output}: the picture was not written")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of one or more rails, from cell pin voltages.")
    parser.add_argument("--rail", nargs=3, action="append", required=True, metavar=("NAME", "NOMINAL_V", "CSV"),
                        help="rail name, its nominal voltage (0 for ground) and its voltage file")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", default="static IR drop")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--die", nargs=2, type=float, default=[2961.0, 2640.0], metavar=("WIDTH_UM", "HEIGHT_UM"))
    arguments = parser.parse_args()

    rails = []
    try:
        for name, nominal, path in arguments.rail:
            try:
                rail = Rail(name, float(nominal), path)
            except ValueError:
                raise MapError(f"nominal voltage {nominal} of {name} is not a number")
            read_rail(rail, *arguments.die)
            rails.append(rail)
    except MapError as error:
        print(f"IR MAP FAIL: {error}", file=sys.stderr)
        return 1

    for rail in rails:
        report(rail)
    try:
        draw(rails, arguments.title, arguments.out, arguments.width, *arguments.die)
    except MapError as error:
        print(f"IR MAP FAIL: {error}", file=sys.stderr)
        return 1
    print(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
