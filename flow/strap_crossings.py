#!/usr/bin/env python3
"""Horizontal wires of the global routes that pass each M5 strap column of the grid."""

import argparse
import collections
import re


def settings_value(paths, name):
    value = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(rf"set\s+{name}\s+(\S+)\s*$", line)
                if match:
                    value = float(match.group(1))
    if value is None:
        raise SystemExit(f"strap crossings: no {name} in {' '.join(paths)}")
    return value


def horizontal_layers(lef_path):
    layers = set()
    layer = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer, routing = words[1], False
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[:2] == ["DIRECTION", "HORIZONTAL"]:
                layers.add(layer)
            elif layer and words[:2] == ["END", layer]:
                layer = None
    if not layers:
        raise SystemExit(f"strap crossings: no horizontal routing layer in {lef_path}")
    return layers


def def_figures(def_path, memory):
    """DEF units, die width and the bottom of the memory row, in DEF units."""
    units = die_width = bottom = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die_width = int(match.group(3)) - int(match.group(1))
            match = re.search(r"- \S+ " + re.escape(memory) + r" .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                y = int(match.group(2))
                bottom = y if bottom is None else min(bottom, y)
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die_width is None or bottom is None:
        raise SystemExit(f"strap crossings: no units, die or {memory} in {def_path}")
    return units, die_width, bottom


def guide_segments(path, layers):
    """Horizontal guide boxes of every net, as (x1, y1, x2, y2)."""
    segments = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                inside = True
            elif words[0] == ")":
                inside = False
            elif inside:
                if len(words) != 5:
                    raise SystemExit(f"strap crossings: cannot read line {number} of {path}: {line.strip()}")
                if words[4] in layers:
                    segments.append(tuple(int(value) for value in words[:4]))
    if not segments:
        raise SystemExit(f"strap crossings: no horizontal guide in {path}")
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--memory", default="fakeram_256x128")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pitch = settings_value(args.settings, "m5_pitch")
    offset = settings_value(args.settings, "m5_offset")
    units, die_width, strip_top = def_figures(args.def_path, args.memory)
    segments = guide_segments(args.guide, horizontal_layers(args.tech_lef))

    # Guides are whole gcells; the narrowest box is one gcell wide
    gcell = min(x2 - x1 for x1, _, x2, _ in segments)
    columns = []
    k = 0
    while offset + k * pitch < die_width / units:
        columns.append(round((offset + k * pitch) * units))
        k += 1

    # A wire passes a column where its box runs on past the column's gcell
    # on both sides; one that ends in that gcell is not counted
    strip = collections.Counter()
    above = collections.Counter()
    rows = collections.defaultdict(collections.Counter)
    for x1, y1, x2, y2 in segments:
        for column in columns:
            low = column // gcell * gcell
            if x1 < low and x2 > low + gcell:
                if y2 <= strip_top:
                    strip[column] += 1
                    rows[column][y1] += 1
                else:
                    above[column] += 1

    with open(args.out, "w") as handle:
        handle.write(f"# gcell {gcell / units:.3f} um, strip below y = {strip_top / units:.2f} um, "
                     f"{len(columns)} strap columns\n")
        handle.write(f"{'x_um':>8} {'strip':>7} {'row_max':>7} {'above':>7}\n")
        for column in columns:
            row_max = max(rows[column].values()) if rows[column] else 0
            handle.write(f"{column / units:>8.1f} {strip[column]:>7} {row_max:>7} {above[column]:>7}\n")
        worst = max(columns, key=lambda column: strip[column])
        total = sum(strip.values())
        summary = (f"strip crossings: largest {strip[worst]} at x = {worst / units:.1f} um, "
                   f"mean {total / len(columns):.0f}, total {total}")
        handle.write(summary + "\n")
    print(summary)


if __name__ == "__main__":
    main()
