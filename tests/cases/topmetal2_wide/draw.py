"""Pairs of TopMetal2 lines beside wide lines, drawn for the TM2.bR deck."""
import argparse

import klayout.db as db

# PAIRS
# Lower line width, upper line width, space and run, in um. A pair starts
# every 300 um. Pairs 1 to 3 break the rule; 4 to 7 keep it, by space, by a
# run of exactly 50 um, or by lines under 5 um wide.
PAIRS = [
    (10.0, 10.0, 3.0, 100.0),
    (10.0, 2.2, 4.9, 60.0),
    (2.2, 6.0, 4.0, 51.0),
    (10.0, 10.0, 5.0, 100.0),
    (10.0, 10.0, 3.0, 50.0),
    (4.9, 4.9, 3.0, 100.0),
    (2.2, 2.2, 2.0, 200.0),
]

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("edm_chip")
metal = top.shapes(layout.layer(134, 0))

for index, (lower, upper, space, run) in enumerate(PAIRS):
    x = index * 300.0
    metal.insert(db.DBox(x, 0.0, x + run, lower))
    metal.insert(db.DBox(x, lower + space, x + run, lower + space + upper))

layout.write(args.out)
