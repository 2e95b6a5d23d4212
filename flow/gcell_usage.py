#!/usr/bin/env python3
"""Gcell usage after global routing, one panel per routing layer, with a colour scale."""

import argparse
import bisect
import math
import os
import re
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay
import numpy as np

# Usage classes: tenths of the capacity, then full, over and no tracks
CLASS_COLOURS = [0xfff7c0, 0xfee391, 0xfec44f, 0xfe9929, 0xf07818, 0xe0501a, 0xc8301c, 0xa01820, 0x780c28,
                 0x50002a, 0x1f5fff, 0x00e0ff, 0xd4d4d4]
FULL, OVER, NO_TRACKS = 10, 11, 12
CLASS_NAMES = {FULL: "full", OVER: "over capacity", NO_TRACKS: "no tracks"}
OUTLINE_COLOUR = 0x202020


class InputError(Exception):
    pass


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise InputError(f"{where}: not a number in '{' '.join(words)[:80]}'")


def read_grid(path):
    """The router's gcell grid as the grid dump gives it."""
    grid = {"macros": [], "layers": {}, "rules": {}, "nets": {}, "capacity": {}, "usage": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if ended:
                raise InputError(f"{where}: text after the end line")
            if key == "end":
                ended = True
            elif key == "dbu" and len(words) == 2:
                grid["dbu"] = numbers(words[1:], where)[0]
            elif key == "die" and len(words) == 5:
                grid["die"] = numbers(words[1:], where)
            elif key == "macro" and len(words) == 7:
                grid["macros"].append((words[1], words[2], numbers(words[3:], where)))
            elif key == "layer" and len(words) == 6 and words[2] in ("HORIZONTAL", "VERTICAL"):
                grid["layers"][words[1]] = (words[2] == "HORIZONTAL", *numbers(words[3:], where))
            elif key == "rule" and len(words) == 5:
                width, spacing = numbers(words[3:], where)
                grid["rules"].setdefault(words[1], {})[words[2]] = (width, spacing)
            elif key == "net" and len(words) == 3:
                grid["nets"][words[1].replace("\\", "")] = words[2]
            elif key in ("grid_x", "grid_y") and len(words) > 2:
                grid[key] = numbers(words[1:], where)
            elif key in ("capacity", "usage") and len(words) > 3:
                if "grid_x" not in grid or "grid_y" not in grid:
                    raise InputError(f"{where}: gcell values before the grid lines")
                values = numbers(words[3:], where)
                if len(values) != len(grid["grid_x"]) or words[1] not in grid["layers"]:
                    raise InputError(f"{where}: {len(values)} values for layer {words[1]}, "
                                     f"expected {len(grid['grid_x'])} on a known layer")
                row = int(numbers(words[2:3], where)[0])
                grid[key].setdefault(words[1], {})[row] = values
            else:
                raise InputError(f"{where}: unparsed line '{line.strip()[:80]}'")
    if not ended:
        raise InputError(f"{path}: no end line, the grid dump is cut short")
    for key in ("dbu", "die", "grid_x", "grid_y"):
        if key not in grid:
            raise InputError(f"{path}: no {key} line")
    rows = len(grid["grid_y"])
    for key in ("capacity", "usage"):
        for layer in grid["layers"]:
            found = grid[key].get(layer, {})
            if sorted(found) != list(range(rows)):
                raise InputError(f"{path}: {key} of {layer} has {len(found)} of {rows} rows")
            grid[key][layer] = np.array([found[row] for row in range(rows)])
    for net, rule in grid["nets"].items():
        if rule not in grid["rules"]:
            raise InputError(f"{path}: net {net} has the rule {rule}, which has no layers")
    return grid


def read_router_table(path):
    """Resource, demand and overflow by layer from the last congestion table of the router's log."""
    with open(path) as handle:
        text = handle.read()
    starts = [match.end() for match in re.finditer(r"Final congestion report:\n", text)]
    if not starts:
        raise InputError(f"{path}: no final congestion report")
    table = {}
    for line in text[starts[-1]:].splitlines()[2:]:
        if line.startswith("---"):
            continue
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", line)
        if not match:
            raise InputError(f"{path}: unparsed line of the last congestion table: '{line[:80]}'")
        name = match.group(1)
        table[name] = [int(value) for value in match.groups()[1:]]
        if name == "Total":
            return table
    raise InputError(f"{path}: the last congestion table has no Total line")


def track_cost(grid, rule, layer):
    """Tracks that one wire of a non-default rule takes on a layer.

    Its own track, and the rule's width and one spacing in pitches, rounded
    up. A layer on which the rule sets no spacing is not widened and takes
    one track. This reproduces the router's demand on every layer, which
    main() checks: the clock tree's double-spacing rule takes 3 tracks on M4
    to M7, and the memory clock rule 5 on M5 (0.12 um wide, 0.072 apart,
    48 nm pitch) and on M7, and 1 elsewhere. Width and spacing on either
    side, rounded up, gave 6 on M5 and missed the router's demand.
    """
    width, spacing = grid["rules"][rule].get(layer, (0.0, 0.0))
    if spacing <= 0:
        return 1
    return 1 + math.ceil((width + spacing) / grid["layers"][layer][1] - 1e-9)


def read_demand(path, grid, layers):
    """Tracks that the guides take on each gcell edge, one net at a time."""
    xs, ys = grid["grid_x"], grid["grid_y"]
    demand = {layer: np.zeros((len(ys), len(xs))) for layer in layers}
    nets = 0
    left_out = {}
    net = None
    edges = None

    def close_net():
        rule = grid["nets"].get(net.replace("\\", ""))
        for layer, row, column in edges:
            demand[layer][row, column] += track_cost(grid, rule, layer) if rule else 1

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path}:{number}"
            if not words:
                continue
            if net is None and len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif net is not None and edges is None and words == ["("]:
                edges = set()
            elif edges is not None and words == [")"]:
                close_net()
                nets += 1
                net = edges = None
            elif edges is not None and len(words) == 5:
                x0, y0, x1, y1 = numbers(words[:4], where)
                layer = words[4]
                if layer not in layers:
                    left_out[layer] = left_out.get(layer, 0) + 1
                    continue
                # First and last gcell that the box covers
                first_x, last_x = bisect.bisect_right(xs, x0) - 1, bisect.bisect_left(xs, x1) - 1
                first_y, last_y = bisect.bisect_right(ys, y0) - 1, bisect.bisect_left(ys, y1) - 1
                if first_x < 0 or first_y < 0 or last_x < first_x or last_y < first_y:
                    raise InputError(f"{where}: guide box off the gcell grid")
                if grid["layers"][layer][0]:
                    edges.update((layer, row, column) for row in range(first_y, last_y + 1)
                                 for column in range(first_x, last_x))
                else:
                    edges.update((layer, row, column) for column in range(first_x, last_x + 1)
                                 for row in range(first_y, last_y))
            else:
                raise InputError(f"{where}: unparsed guide line '{line.strip()[:80]}'")
    if net is not None:
        raise InputError(f"{path}: the guides of net {net} are not closed, the file is cut short")
    if nets == 0:
        raise InputError(f"{path}: no guides")
    return demand, nets, left_out


def edge_mask(shape, horizontal):
    """Gcells that own an edge: every one but the last column or row."""
    mask = np.ones(shape, dtype=bool)
    if horizontal:
        mask[:, -1] = False
    else:
        mask[-1, :] = False
    return mask


def usage_classes(demand, capacity, mask):
    classes = np.full(demand.shape, -1)
    with np.errstate(divide="ignore", invalid="ignore"):
        share = np.where(capacity > 0, demand / capacity, 0.0)
    classes[mask] = np.minimum((share[mask] * 10).astype(int), 9)
    classes[mask & (capacity > 0) & (demand == capacity)] = FULL
    classes[mask & (demand > capacity)] = OVER
    classes[mask & (capacity <= 0) & (demand <= 0)] = NO_TRACKS
    return classes


def draw(path, title, grid, panels, width):
    scale = 1.0 / grid["dbu"]
    die = [value * scale for value in grid["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    xs = [value * scale for value in grid["grid_x"]] + [die[2]]
    ys = [value * scale for value in grid["grid_y"]] + [die[3]]
    label_size = die_width / 75
    gap = 2.4 * label_size

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gcell_usage")
    class_layers = [layout.layer(20 + index, 0) for index in range(len(CLASS_COLOURS))]
    frame_layer = layout.layer(1, 0)
    text_layer = layout.layer(2, 0)
    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size):
        return generator.text(string, layout.dbu, size).moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))

    def frame(box):
        line = 0.0012 * die_width
        outer = db.DBox(*box)
        ring = db.DPolygon(outer)
        ring.insert_hole(list(db.DPolygon(outer.enlarged(-line, -line)).each_point_hull()))
        top.shapes(frame_layer).insert(ring)

    # Panels from the top down, each with its label above it
    offset = 0.0
    for label, classes in panels:
        top.shapes(text_layer).insert(text(label, die[0], offset + die[3] + 0.25 * gap, label_size))
        for row in range(classes.shape[0]):
            values = classes[row]
            start = 0
            for column in range(1, len(values) + 1):
                if column == len(values) or values[column] != values[start]:
                    if values[start] >= 0:
                        top.shapes(class_layers[values[start]]).insert(
                            db.DBox(xs[start], ys[row] + offset, xs[column], ys[row + 1] + offset))
                    start = column
        frame((die[0], die[1] + offset, die[2], die[3] + offset))
        for _, _, box in grid["macros"]:
            frame((box[0] * scale, box[1] * scale + offset, box[2] * scale, box[3] * scale + offset))
        offset -= die_height + gap
    bottom = offset + die_height + gap

    # Colour bar under the panels: tenths with their bounds, then the classes
    # that no share covers
    swatch = die_width / 24
    bar_top = bottom - 0.3 * gap
    bar_bottom = bar_top - 1.2 * label_size
    label_y = bar_bottom - 1.5 * label_size
    for index in range(FULL):
        x = die[0] + index * swatch
        top.shapes(class_layers[index]).insert(db.DBox(x, bar_bottom, x + swatch, bar_top))
    for index in range(FULL + 1):
        label = text(f"{10 * index}", 0.0, 0.0, label_size)
        shift = die[0] + index * swatch - label.bbox().center().x * layout.dbu
        top.shapes(text_layer).insert(label.moved(db.Vector(round(shift / layout.dbu), round(label_y / layout.dbu))))
    x = die[0] + 10.8 * swatch
    for index in (FULL, OVER, NO_TRACKS):
        top.shapes(class_layers[index]).insert(db.DBox(x, bar_bottom, x + swatch, bar_top))
        label = text(CLASS_NAMES[index], x + 1.2 * swatch, bar_bottom + 0.1 * label_size, label_size)
        top.shapes(text_layer).insert(label)
        x = label.bbox().right * layout.dbu + 0.8 * swatch
    unit_y = label_y - 1.8 * label_size
    top.shapes(text_layer).insert(text("usage in %: the global routes' tracks over the tracks that obstructions and "
                                       "adjustments leave, per gcell edge", die[0], unit_y, label_size))
    top.shapes(text_layer).insert(text(title, die[0], die[3] + 1.1 * gap, 1.4 * label_size))
    margin = 0.3 * label_size
    extent = db.DBox(die[0] - margin, unit_y - 0.8 * label_size, die[2] + margin, die[3] + 1.1 * gap + 2.0 * label_size)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "gcell_usage.gds")
        layout.write(drawing)
        cellview = view.load_layout(drawing, True)
    view.max_hier()
    view.clear_layers()
    # Layers by their GDS numbers, since a layer without shapes is not written
    drawn = list(zip(class_layers, CLASS_COLOURS)) + [(frame_layer, OUTLINE_COLOUR), (text_layer, 0x000000)]
    for index, colour in drawn:
        info = layout.get_info(index)
        properties = lay.LayerProperties()
        properties.source_layer, properties.source_datatype = info.layer, info.datatype
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(extent)
    view.save_image(path, width, int(width * extent.height() / extent.width()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grid", required=True, help="gcell grid written by flow/gcell_grid.tcl")
    parser.add_argument("--guide", required=True, help="the global routes' guides")
    parser.add_argument("--log", required=True, help="the routing stage's log, for its last congestion table")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--fullest", type=int, default=5, help="fullest gcells listed for each layer")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="also sum up the gcells whose centre lies in this box, in um")
    args = parser.parse_args()
    regions = []
    for name, *corners in args.region:
        try:
            regions.append((name, *[float(value) for value in corners]))
        except ValueError:
            parser.error(f"region {name}: corners {' '.join(corners)} are not numbers")

    try:
        for path in (args.grid, args.guide, args.log):
            if not os.path.isfile(path):
                raise InputError(f"{path}: missing")
        grid = read_grid(args.grid)
        table = read_router_table(args.log)
        layers = [name for name in grid["layers"] if grid["capacity"][name].any()]
        if not layers:
            raise InputError(f"{args.grid}: no layer with routing capacity")
        for layer in layers:
            if layer not in table:
                raise InputError(f"{args.log}: no row for {layer} in the last congestion table")
        demand, nets, left_out = read_demand(args.guide, grid, layers)
    except (InputError, OSError) as error:
        sys.exit(f"ERROR: gcell usage: {error}")

    # Capacity
    # The grid gives each gcell edge its tracks and the router's usage, and
    # that usage counts the tracks lost under obstructions (the memories on
    # M1 to M4, the supply straps' via stacks) and to the layer adjustments
    # as taken. The guides give the wires alone, so an edge's capacity is its
    # tracks less the usage that no wire explains.
    failures = []
    results = {}
    for layer in layers:
        horizontal = grid["layers"][layer][0]
        mask = edge_mask(demand[layer].shape, horizontal)
        tracks = grid["capacity"][layer]
        lost = grid["usage"][layer] - demand[layer]
        capacity = np.where(mask, tracks - lost, 0.0)
        wires = np.where(mask, demand[layer], 0.0)
        if (lost[mask] < 0).any():
            row, column = np.argwhere(mask & (lost < 0))[0]
            failures.append(f"{layer}: the guides put more wires on edge ({column}, {row}) than the router's usage")
        results[layer] = (horizontal, mask, capacity, wires)

    # Against the router's table
    print(f"gcell usage: {len(grid['grid_x'])} x {len(grid['grid_y'])} gcells, {nets} nets in the guides")
    for layer, count in sorted(left_out.items()):
        print(f"gcell usage: {count} guide boxes on {layer}, which has no routing capacity, left out")
    print(f"{'layer':<6} {'dir':<4} {'capacity':>9} {'demand':>9} {'usage':>7} {'full':>6} {'over':>5}"
          f"   router: {'resource':>9} {'demand':>9} {'overflow':>8}")
    total_over = 0
    most_over = {True: 0, False: 0}
    for layer in layers:
        horizontal, mask, capacity, wires = results[layer]
        excess = np.maximum(wires - capacity, 0.0)[mask]
        full = int(((wires == capacity) & (capacity > 0))[mask].sum())
        resource, router_demand, _, _, router_over = table[layer]
        share = 100.0 * wires.sum() / capacity.sum() if capacity.sum() else 0.0
        print(f"{layer:<6} {'H' if horizontal else 'V':<4} {capacity.sum():>9.0f} {wires.sum():>9.0f} {share:>6.2f}% "
              f"{full:>6} {excess.sum():>5.0f}   router: {resource:>9} {router_demand:>9} {router_over:>8}")
        ours = (round(capacity.sum()), round(wires.sum()), round(excess.sum()))
        if ours != (resource, router_demand, router_over):
            failures.append(f"{layer}: capacity {ours[0]}, demand {ours[1]} and overflow {ours[2]} "
                            f"differ from the router's {resource}, {router_demand} and {router_over}")
        total_over += excess.sum()
        most_over[horizontal] = max(most_over[horizontal], excess.max(initial=0.0))
    _, _, max_h, max_v, router_total = table["Total"]
    print(f"overflow: {total_over:.0f} tracks, most on one edge {most_over[True]:.0f} horizontal and "
          f"{most_over[False]:.0f} vertical; router: {router_total} tracks, {max_h} / {max_v}")
    if round(total_over) != router_total or (round(most_over[True]), round(most_over[False])) != (max_h, max_v):
        failures.append("overflow differs from the router's total")
    if failures:
        for failure in failures:
            print(f"ERROR: gcell usage: {failure}")
        sys.exit(1)

    # Fullest gcells
    scale = 1.0 / grid["dbu"]
    xs, ys = grid["grid_x"], grid["grid_y"]
    print("fullest gcells, lower left corner in um (the edge runs to the next gcell east or north):")
    for layer in layers:
        horizontal, mask, capacity, wires = results[layer]
        with np.errstate(divide="ignore", invalid="ignore"):
            share = np.where(mask & (capacity > 0), wires / capacity, -1.0)
        # Fullest first, and among equals the edge with the most wires
        order = np.lexsort((-wires.ravel(), -share.ravel()))[:args.fullest]
        cells = []
        for index in order:
            row, column = divmod(int(index), share.shape[1])
            if share[row, column] < 0:
                break
            cells.append(f"({xs[column] * scale:.1f}, {ys[row] * scale:.1f}) {wires[row, column]:.0f}/"
                         f"{capacity[row, column]:.0f} {100 * share[row, column]:.0f}%")
        print(f"  {layer}: " + ", ".join(cells))

    # Regions
    centre_x = (np.array(xs + [grid["die"][2]])[:-1] + np.array(xs + [grid["die"][2]])[1:]) / 2 * scale
    centre_y = (np.array(ys + [grid["die"][3]])[:-1] + np.array(ys + [grid["die"][3]])[1:]) / 2 * scale
    for name, x0, y0, x1, y1 in regions:
        inside = np.outer((centre_y >= y0) & (centre_y < y1), (centre_x >= x0) & (centre_x < x1))
        parts = []
        for layer in layers:
            horizontal, mask, capacity, wires = results[layer]
            chosen = inside & mask & (capacity > 0)
            full = int((chosen & (wires == capacity)).sum())
            share = 100.0 * wires[chosen].sum() / capacity[chosen].sum() if chosen.any() else 0.0
            parts.append(f"{layer} {share:.1f}% ({full} of {int(chosen.sum())} edges full)")
        print(f"region {name} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um: " + ", ".join(parts))

    # Picture, horizontal layers first
    panels = []
    for horizontal in (True, False):
        for layer in layers:
            if results[layer][0] != horizontal:
                continue
            _, mask, capacity, wires = results[layer]
            full = int(((wires == capacity) & (capacity > 0))[mask].sum())
            label = (f"{layer} {'horizontal' if horizontal else 'vertical'}: "
                     f"{100.0 * wires.sum() / capacity.sum():.1f}% of {capacity.sum():,.0f} tracks used, "
                     f"{full:,} gcell edges full")
            panels.append((label, usage_classes(wires, capacity, mask)))
    draw(args.out, args.title, grid, panels, args.width)
    print(f"gcell usage: picture written to {args.out}")


if __name__ == "__main__":
    main()
