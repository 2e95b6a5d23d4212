#!/usr/bin/env python3
"""Standard-cell utilization of the core area that the memories and their halos leave, read from a DEF."""

import argparse
import re
import sys


class ReadError(Exception):
    pass


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        name = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    name = words[1]
                    macros[name] = {"size": None, "class": None, "site": words[0] == "SITE"}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and macros[name]["class"] is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        raise ReadError(f"LEF macro or site {missing[0]} has no SIZE")
    for name in [name for name, macro in macros.items() if macro["site"]]:
        sites[name] = macros.pop(name)["size"]
    return macros, sites


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ReadError(f"{path} has no complete {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise ReadError(f"{path} declares {match.group(1)} {name} but holds {len(statements)}")
    return statements


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    # The core is the extent of the rows, as the placer sees it.
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ReadError(f"{path} has no ROW statements")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        raise ReadError(f"{path} has no rectangular DIEAREA")
    die = [int(value) / scale for value in die.groups()]
    return scale, rows, die, section(text, "COMPONENTS", path)


def transform_halo(halo, orient):
    """Halo (left, bottom, right, top) in the macro's own view, as it lies on the die."""
    left, bottom, right, top = halo
    table = {
        "N": (left, bottom, right, top),
        "FN": (right, bottom, left, top),
        "S": (right, top, left, bottom),
        "FS": (left, top, right, bottom),
    }
    if orient not in table:
        raise ReadError(f"memory orientation {orient} is not handled")
    return table[orient]


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def measure(def_path, lef, sites, halo):
    scale, rows, die, components = read_def(def_path)

    # Core
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for site, x, y, orient, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ReadError(f"row site {site} is in no LEF given")
        site_width, site_height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        count_x, count_y = int(count_x), int(count_y)
        step_x, step_y = int(step_x) / scale, int(step_y) / scale
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + max(count_x - 1, 0) * step_x + site_width)
        core[3] = max(core[3], y + max(count_y - 1, 0) * step_y + site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Components by class
    cell_area = 0.0
    cells = 0
    physical = {"WELLTAP": [0, 0.0], "SPACER": [0, 0.0]}
    keepouts = []
    unplaced = 0
    spares = [0, 0.0]
    for statement in components:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise ReadError(f"unparsed component: {statement[:80]}")
        name, master, rest = match.groups()
        if master not in lef:
            raise ReadError(f"component {name} has master {master}, which no LEF given defines")
        width, height = lef[master]["size"]
        kind = lef[master]["class"] or ""
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if kind.startswith("BLOCK"):
            if not place:
                raise ReadError(f"memory {name} is not placed")
            x, y, orient = int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)
            left, bottom, right, top = transform_halo(halo, orient)
            keepouts.append((max(x - left, core[0]), max(y - bottom, core[1]),
                             min(x + width + right, core[2]), min(y + height + top, core[3])))
            continue
        if not place:
            unplaced += 1
        role = kind.split()[1] if len(kind.split()) > 1 else ""
        if role in physical:
            physical[role][0] += 1
            physical[role][1] += width * height
            continue
        cells += 1
        cell_area += width * height
        if name.startswith(SPARE_PREFIX):
            spares[0] += 1
            spares[1] += width * height

    keepout_area = union_area(keepouts) if keepouts else 0.0
    return {
        "die": die, "core": core, "core_area": core_area, "memories": len(keepouts), "keepout_area": keepout_area,
        "free_area": core_area - keepout_area, "cells": cells, "cell_area": cell_area,
        "taps": physical["WELLTAP"], "fill": physical["SPACER"], "unplaced": unplaced, "spares": spares,
    }


# Spare cells are standard cells like any other. The flow adds them after
# global placement, so the netlist that enters placement lacks them, and
# their area is taken from a later DEF of the same layout.
SPARE_PREFIX = "spare_"


def spare_cells(def_path, lef):
    _, _, _, components = read_def(def_path)
    count, area = 0, 0.0
    for statement in components:
        match = re.match(r"- (\S+) (\S+)", statement)
        if not match:
            raise ReadError(f"unparsed component: {statement[:80]}")
        name, master = match.groups()
        if not name.startswith(SPARE_PREFIX):
            continue
        if master not in lef:
            raise ReadError(f"component {name} has master {master}, which no LEF given defines")
        width, height = lef[master]["size"]
        count += 1
        area += width * height
    return count, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--halo", nargs=4, type=float, default=[4.5, 2.0, 0.0, 0.0],
                        metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="memory halo in um, in the memory's own view (the pin face is its left edge)")
    parser.add_argument("--target", type=float, help="utilization goal in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the goal, in points")
    parser.add_argument("--max", type=float, help="highest utilization allowed, in percent, in place of a goal")
    parser.add_argument("--spares", metavar="DEF",
                        help="a later DEF of the same layout whose spare cells are added to the cells")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="frozen outline in um that the DEF's die must match")
    args = parser.parse_args()

    try:
        lef, sites = read_lef(args.lef)
        result = measure(args.def_file, lef, sites, args.halo)
        added = None
        if args.spares:
            if result["spares"][0]:
                raise ReadError(f"{args.def_file} holds {result['spares'][0]} spare cells already")
            added = spare_cells(args.spares, lef)
            result["cells"] += added[0]
            result["cell_area"] += added[1]
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    core = result["core"]
    die = result["die"]
    if result["free_area"] <= 0:
        print(f"ERROR: the memories and halos cover the whole core of {args.def_file}")
        return 2
    percent = 100 * result["cell_area"] / result["free_area"]
    print(f"utilization of {args.def_file}")
    print(f"  die                  {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"  core                 {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, {result['core_area']:,.1f} um2")
    print(f"  memories with halos  {result['memories']} memories, {result['keepout_area']:,.1f} um2")
    print(f"  area left            {result['free_area']:,.1f} um2")
    print(f"  cell area            {result['cell_area']:,.1f} um2 in {result['cells']:,} cells")
    if added is not None:
        print(f"  spare cells          {added[0]:,} of {added[1]:,.1f} um2 from {args.spares}, in the cell area")
    else:
        print(f"  spare cells          {result['spares'][0]:,} of {result['spares'][1]:,.1f} um2, in the cell area")
    print(f"  not counted          {result['taps'][0]:,} taps of {result['taps'][1]:,.1f} um2, "
          f"{result['fill'][0]:,} fill and decap cells of {result['fill'][1]:,.1f} um2")
    if result["unplaced"]:
        print(f"  note: {result['unplaced']:,} cells are not placed; their area is counted")
    print(f"  utilization          {percent:.2f}%")

    failures = []
    if args.die:
        width, height = die[2] - die[0], die[3] - die[1]
        if abs(width - args.die[0]) > 0.0005 or abs(height - args.die[1]) > 0.0005:
            failures.append(f"the die is {width:.3f} x {height:.3f} um, not the frozen {args.die[0]:.3f} x {args.die[1]:.3f} um")
    if args.max is not None and percent > args.max:
        failures.append(f"{percent:.2f}% is above {args.max:g}%")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    if args.max is not None:
        outline = " in the frozen outline" if args.die else ""
        print(f"PASS: {percent:.2f}% is at most {args.max:g}%{outline}")
        return 0
    if args.target is None:
        print("PASS: measured, no goal given")
        return 0
    low, high = args.target - args.tolerance, args.target + args.tolerance
    if low <= percent <= high:
        print(f"PASS: {percent:.2f}% is within {low:g} to {high:g}%")
        return 0
    print(f"FAIL: {percent:.2f}% is outside {low:g} to {high:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
