#!/usr/bin/env python3
"""Read-back check of the hand-off GDS against the abstract, and of the timing models' corner order."""

import argparse
import re
import statistics
import sys


def lef_pins(path, top):
    """Size and {pin: [(layer, x1, y1, x2, y2)]} of one macro."""
    size = None
    pins = {}
    macro = pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "LAYER" and pin is not None:
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                pins[pin].append((layer,) + tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if size is None:
        sys.exit(f"views: {path} has no macro {top} with a SIZE")
    return size, pins


def label_layers(lyt_path):
    """GDS layer and datatype of each metal's labels, from the kit's layer map."""
    with open(lyt_path) as handle:
        text = handle.read()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'(M\d+)\.LABEL : (\d+)/(\d+)'", text)}
    if not found:
        sys.exit(f"views: no label layers in the layer map of {lyt_path}")
    return found


def check_gds(args, faults):
    import klayout.db as db

    size, pins = lef_pins(args.lef, args.top)
    labels_of = label_layers(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"the GDS has the top cells {tops}, expected only {args.top}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    slack = args.edge_tolerance
    if box.left < -slack or box.bottom < -slack or box.right > size[0] + slack or box.top > size[1] + slack \
            or box.right < size[0] - slack or box.top < size[1] - slack:
        faults.append(f"the GDS spans {box}, the abstract 0 0 {size[0]} {size[1]} (tolerance {slack} um)")

    # Labels by layer, as name and position in um
    labels = {}
    for metal, (layer, datatype) in labels_of.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((metal, text.x * layout.dbu, text.y * layout.dbu))

    unlabelled = []
    misplaced = []
    for pin, rects in pins.items():
        found = labels.get(pin, [])
        if not found:
            unlabelled.append(pin)
            continue
        inside = any(metal == layer and x1 - 1e-3 <= x <= x2 + 1e-3 and y1 - 1e-3 <= y <= y2 + 1e-3
                     for metal, x, y in found for layer, x1, y1, x2, y2 in rects)
        if not inside:
            misplaced.append(pin)
    if unlabelled:
        faults.append(f"{len(unlabelled)} pins of the abstract have no label in the GDS: {' '.join(sorted(unlabelled)[:10])}")
    if misplaced:
        faults.append(f"{len(misplaced)} pins are labelled in the GDS off their abstract shapes: "
                      f"{' '.join(sorted(misplaced)[:10])}")
    print(f"views: GDS {args.top}, {box.width():.3f} x {box.height():.3f} um, "
          f"{len(pins) - len(unlabelled) - len(misplaced)} of {len(pins)} abstract pins labelled on their shapes")


def liberty_arcs(path):
    """Clock-to-output delay of each output at the smallest slew and load, and the clock tree paths, in ps."""
    outputs = {}
    trees = {}
    pin = timing_type = table = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                timing_type = match.group(1)
                continue
            match = re.match(r"\s*(cell_rise|cell_fall)\s*\(", line)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'\s*values\s*\(\s*"([-\d.eE+]+)', line)
            if match and table is not None:
                value = float(match.group(1))
                if timing_type == "rising_edge":
                    outputs[pin] = max(outputs.get(pin, value), value)
                elif timing_type == "max_clock_tree_path":
                    trees[pin] = max(trees.get(pin, value), value)
                table = None
            if re.match(r"\s*timing\s*\(", line):
                timing_type = None
    return outputs, trees


def check_corners(args, faults):
    corners = [liberty_arcs(path) for path in args.lib]
    names = [path.rsplit("/", 1)[-1] for path in args.lib]
    for (outputs, trees), name in zip(corners, names):
        if not outputs:
            faults.append(f"{name} has no clock-to-output arcs")
        if not trees:
            faults.append(f"{name} has no clock tree paths")
    if faults:
        return

    # Each corner's arcs, given slowest first, must be slower than the next one's
    for kind, index in (("clock-to-output", 0), ("clock tree", 1)):
        shared = set.intersection(*(set(corner[index]) for corner in corners))
        if len(shared) != len(corners[0][index]):
            faults.append(f"the models disagree on which pins have {kind} arcs")
        unordered = sorted(pin for pin in shared
                           if any(corners[position][index][pin] <= corners[position + 1][index][pin]
                                  for position in range(len(corners) - 1)))
        if unordered:
            faults.append(f"{len(unordered)} {kind} arcs are not slower at {' than at '.join(names)}: "
                          f"{' '.join(unordered[:5])}")
        medians = ", ".join(f"{name} {statistics.median(corner[index][pin] for pin in shared):.1f}"
                            for name, corner in zip(names, corners))
        print(f"views: {kind} arcs of {len(shared)} pins, median ps: {medians}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", help="the block's abstract")
    parser.add_argument("--gds", help="the block's GDS, checked against the abstract")
    parser.add_argument("--lyt", help="the kit's KLayout technology, for its label layers")
    parser.add_argument("--edge-tolerance", type=float, default=0.1,
                        help="how far shapes may pass the outline, in um")
    parser.add_argument("--lib", action="append", default=[], help="timing models, slowest corner first")
    args = parser.parse_args()

    faults = []
    if args.gds:
        if not args.lef or not args.lyt:
            sys.exit("views: --gds needs --lef and --lyt")
        check_gds(args, faults)
    if len(args.lib) == 1:
        sys.exit("views: the corner order needs two timing models or more")
    if args.lib:
        check_corners(args, faults)
    if not args.gds and not args.lib:
        sys.exit("views: nothing to check")

    for fault in faults:
        print(f"views: FAIL: {fault}")
    if faults:
        sys.exit(1)
    print("views: PASS")


if __name__ == "__main__":
    main()
