#!/usr/bin/env python3
"""Writes the GDS pairs of the mask list's test cases, and copies of a layout with one base-layer shape moved."""

import argparse
import os
import sys

import klayout.db as db

# Layer and datatype of the kit's layer map
WELL = (1, 0)
FIN = (2, 0)
GATE = (7, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
PSELECT = (13, 0)
LISD = (17, 0)
V0 = (18, 0)
M1 = (19, 0)
M2 = (20, 0)
M2_LABEL = (20, 2)
M2_PIN = (20, 251)
V1 = (21, 0)
BOUNDARY = (100, 0)
DIEAREA = (235, 0)
UNNAMED = (63, 0)

# Inverter, 1 x 1 um, in um
INVERTER = [
    (BOUNDARY, (0, 0, 1, 1)),
    (WELL, (0, 0.5, 1, 1)),
    (FIN, (0, 0.2, 1, 0.22)),
    (FIN, (0, 0.7, 1, 0.72)),
    (ACTIVE, (0.1, 0.1, 0.9, 0.4)),
    (ACTIVE, (0.1, 0.6, 0.9, 0.9)),
    (GATE, (0.45, 0, 0.55, 1)),
    (NSELECT, (0, 0, 1, 0.5)),
    (PSELECT, (0, 0.5, 1, 1)),
    (LISD, (0.2, 0.1, 0.3, 0.9)),
    (V0, (0.2, 0.45, 0.3, 0.55)),
    (M1, (0.15, 0.4, 0.35, 0.6)),
]

VIA = [
    (M1, (-0.05, -0.05, 0.05, 0.05)),
    (V1, (-0.03, -0.03, 0.03, 0.03)),
    (M2, (-0.05, -0.05, 0.05, 0.05)),
]


def box(layout, cell, layer, corners):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*corners))


def block(variant="before", top_name="rcal", dbu=0.00025, nested=False):
    """Four inverters (in a row cell when nested), an M1 and two M2 wires, a via, and a labelled M2 pin."""
    layout = db.Layout()
    layout.dbu = dbu
    inverter = layout.create_cell("INVx1")
    for layer, corners in INVERTER:
        if variant == "split" and layer == ACTIVE and corners[1] == 0.1:
            box(layout, inverter, layer, (0.1, 0.1, 0.5, 0.4))
            box(layout, inverter, layer, (0.5, 0.1, 0.9, 0.4))
        elif variant == "cell" and layer == GATE:
            box(layout, inverter, layer, (0.46, 0, 0.56, 1))
        else:
            box(layout, inverter, layer, corners)
    via = layout.create_cell("VIA12")
    for layer, corners in VIA:
        box(layout, via, layer, corners)

    top = layout.create_cell(top_name)
    row = layout.create_cell("ROW") if nested else top
    third = 5 if variant == "instance" else 2
    for x in (0, 1, third):
        row.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DVector(x, 0))))
    row.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(4, 1))))
    if nested:
        top.insert(db.DCellInstArray(row.cell_index(), db.DTrans()))
    box(layout, top, DIEAREA, (0, 0, 6, 4))

    if variant == "split":
        box(layout, top, M1, (0, 2.0, 2.5, 2.1))
        box(layout, top, M1, (2.5, 2.0, 5, 2.1))
    else:
        box(layout, top, M1, (0, 2.0, 5, 2.1))
    box(layout, top, M2, (1.0, 1.5, 1.1, 3.5))
    top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(1.05, 2.05))))

    # The metal change moves the output wire with its pin and label, and adds a via under it
    wire = 3.5 if variant == "metal" else 3.0
    box(layout, top, M2, (wire, 1.5, wire + 0.1, 3.5))
    box(layout, top, M2_PIN, (wire, 3.4, wire + 0.1, 3.5))
    top.shapes(layout.layer(*M2_LABEL)).insert(db.DText("out", wire + 0.05, 3.45))
    if variant == "metal":
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(db.DVector(wire + 0.05, 2.05))))

    if variant == "unknown_layer":
        box(layout, top, UNNAMED, (5, 3, 6, 4))
    return layout


def move_shape(layout, top_name, layer, step):
    """Moves one shape on the layer in one instance: its cell is copied under a new name with that shape moved."""
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_gds: no cell {top_name}")
    index = layout.find_layer(*layer)
    if index is None:
        sys.exit(f"mask_gds: no layer {layer[0]}/{layer[1]}")
    for instance in top.each_inst():
        master = instance.cell
        if master.shapes(index).is_empty():
            continue
        copy = layout.create_cell(f"{master.name}_MOVED")
        copy.copy_shapes(master)
        shape = next(iter(copy.shapes(index).each()))
        moved = str(shape)
        shape.transform(db.Trans(round(step / layout.dbu), 0))
        instance.cell_index = copy.cell_index()
        return f"{moved} of {master.name} at {instance.trans} moved {step} um east, as {shape}"
    sys.exit(f"mask_gds: no instance in {top_name} has shapes on {layer[0]}/{layer[1]}")


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for variant in ("before", "same", "metal", "split", "cell", "instance", "unknown_layer"):
        block(variant).write(os.path.join(folder, f"{variant}.gds"))
    block(nested=True).write(os.path.join(folder, "nested_before.gds"))
    block("cell", nested=True).write(os.path.join(folder, "nested_cell.gds"))
    block(top_name="blk").write(os.path.join(folder, "other_top.gds"))
    block(dbu=0.001).write(os.path.join(folder, "dbu.gds"))

    layout = block()
    print("mask_gds: shape case,", move_shape(layout, "rcal", GATE, 0.01))
    layout.write(os.path.join(folder, "shape.gds"))

    with open(os.path.join(folder, "before.gds"), "rb") as handle:
        data = handle.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as handle:
        handle.write(data[: len(data) // 2])
    with open(os.path.join(folder, "not_gds.gds"), "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN rcal ;\nEND DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cases = commands.add_parser("cases", help="write every case into a folder")
    cases.add_argument("--out", required=True)
    move = commands.add_parser("move", help="copy a GDS with one shape of one instance moved")
    move.add_argument("--gds", required=True)
    move.add_argument("--top", default="rcal")
    move.add_argument("--layer", default="7/0", help="LAYER/DATATYPE of the shape to move")
    move.add_argument("--step", type=float, default=0.01, help="distance east in um")
    move.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if arguments.command == "cases":
        write_cases(arguments.out)
        return
    layout = db.Layout()
    layout.read(arguments.gds)
    layer = tuple(int(part) for part in arguments.layer.split("/"))
    print("mask_gds:", move_shape(layout, arguments.top, layer, arguments.step))
    layout.write(arguments.out)


if __name__ == "__main__":
    main()
