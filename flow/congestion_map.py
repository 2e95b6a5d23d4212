#!/usr/bin/env python3
"""Picture of the gcell edges that global routing left over capacity, over the floorplan."""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay


def die_and_macros(def_path, macro, size):
    """Die box and the placed boxes of one macro, in microns, from a DEF."""
    units = 1000.0
    die = None
    boxes = []
    width, height = size
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [float(value) / units for value in match.groups()]
            match = re.search(r"- \S+ " + re.escape(macro) + r" .*\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                x, y = float(match.group(1)) / units, float(match.group(2)) / units
                turned = match.group(3) in ("E", "W", "FE", "FW")
                w, h = (height, width) if turned else (width, height)
                boxes.append((x, y, x + w, y + h))
            if line.startswith("END COMPONENTS"):
                break
    if die is None:
        raise SystemExit(f"congestion map: no DIEAREA in {def_path}")
    return die, boxes


def overflow_boxes(report_path):
    """Each overflowing gcell edge of the router's report, with its excess in tracks."""
    if not os.path.exists(report_path):
        # The router writes the report only where edges overflow
        print(f"congestion map: no report at {report_path}, so no edge over capacity to draw")
        return []
    with open(report_path) as handle:
        text = handle.read()
    found = []
    for entry in text.split("violation type:")[1:]:
        excess = re.search(r"congestion:(\d+)", entry)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        if not excess or not box:
            raise SystemExit(f"congestion map: cannot read an entry of {report_path}: {entry[:120]}")
        found.append((int(excess.group(1)), [float(value) for value in box.groups()]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True, help="the router's congestion report")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[16.72, 84.0])
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros = die_and_macros(args.def_path, args.macro, args.macro_size)
    overflows = overflow_boxes(args.report)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0, "die")
    memories = layout.layer(2, 0, "memories")
    # One layer for each step of excess, so that each gets its own colour
    steps = [(1, 3, 0xffd000), (4, 7, 0xff8000), (8, 1_000_000, 0xd00000)]
    step_layers = [layout.layer(10 + index, 0, f"excess {low} to {high}") for index, (low, high, _) in enumerate(steps)]

    top.shapes(outline).insert(db.DBox(*die))
    for box in macros:
        top.shapes(memories).insert(db.DBox(*box))
    # Gcell edges are half a micron wide, so each is drawn a micron larger on
    # every side to show at the width of a picture
    for excess, box in overflows:
        for index, (low, high, _) in enumerate(steps):
            if low <= excess <= high:
                top.shapes(step_layers[index]).insert(db.DBox(*box).enlarged(1.0, 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "congestion.gds")
        layout.write(drawing)
        index = view.load_layout(drawing, True)
    view.max_hier()
    view.clear_layers()
    colours = {outline: 0x000000, memories: 0x4060c0}
    for layer_index, (_, _, colour) in zip(step_layers, steps):
        colours[layer_index] = colour
    for layer_index, colour in colours.items():
        properties = lay.LayerProperties()
        properties.source_layer_index = layer_index
        properties.source_cellview = index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer_index == outline else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(db.DBox(*die).enlarged(2.0, 2.0))
    height = int(args.width * (die[3] - die[1] + 4.0) / (die[2] - die[0] + 4.0))
    view.save_image(args.out, args.width, height)
    print(f"congestion map: {len(overflows)} gcell edges over capacity, "
          f"{sum(excess for excess, _ in overflows)} tracks in all, {len(macros)} memories drawn")


if __name__ == "__main__":
    main()
