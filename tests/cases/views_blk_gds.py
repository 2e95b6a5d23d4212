#!/usr/bin/env python3
"""Writes the GDS of the small test block views_blk, with its pins labelled as views_blk.lef places them."""

import argparse

import klayout.db as db

# Pin, label layer and datatype of the kit's layer map, and label position in um
LABELS = [
    ("clk", 40, 2, 19.95, 5.012),
    ("a", 50, 2, 5.012, 0.05),
    ("y", 50, 2, 10.012, 9.95),
    ("VDD", 90, 2, 2.8, 5.0),
    ("VSS", 90, 2, 6.8, 5.0),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", help="pin whose label is put 1 um west of its shape")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("blk")
    boundary = layout.layer(100, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, 20, 10))
    for name, layer, datatype, x, y in LABELS:
        if name == args.move:
            x -= 1.0
        top.shapes(layout.layer(layer, datatype)).insert(db.DText(name, x, y))
    layout.write(args.out)


if __name__ == "__main__":
    main()
