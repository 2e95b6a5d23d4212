#!/usr/bin/env python3
"""Copies the merged GDS of the final layout for hand-off, with its top cell under the views' cell name."""

import argparse
import os
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="the flow's merged GDS")
    parser.add_argument("--cell", required=True, help="name of the top cell in the copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"views: {args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    # A block whose module already has the cell's name gets the flow's file as it is
    if top.name == args.cell:
        shutil.copyfile(args.gds, args.out)
        print(f"views: {args.out} copied from {args.gds}, top cell {top.name}")
        return

    if layout.has_cell(args.cell):
        sys.exit(f"views: {args.gds} already has a cell {args.cell} below its top cell {top.name}")
    module = top.name
    top.name = args.cell
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.out + ".new", options)
    os.replace(args.out + ".new", args.out)
    print(f"views: {args.out} written from {args.gds}, top cell {module} renamed {args.cell}")


if __name__ == "__main__":
    main()
