#!/usr/bin/env python3
"""Placement picture coloured by unit, from a placed or routed DEF."""

import argparse
import collections
import math
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

# Units in legend order
UNITS = [
    ("lane core", 0xd62728),
    ("lane 1 core", 0x7b1113),
    ("lane buses", 0xff9896),
    ("slice 0", 0x00441b),
    ("slice 1", 0x1b7837),
    ("slice 2", 0x5aae61),
    ("slice 3", 0xa6dba0),
    ("slice 4", 0x003c30),
    ("slice 5", 0x01665e),
    ("slice 6", 0x35978f),
    ("slice 7", 0x80cdc1),
    ("ingest assemblers", 0x1f77b4),
    ("ingest control", 0x9ecae1),
    ("bank", 0x9467bd),
    ("gather", 0x8c564b),
    ("smoother", 0xe377c2),
    ("coef", 0xbcbd22),
    ("apply", 0x17becf),
    ("regs", 0xff7f0e),
    ("regs_bridge", 0xffbb78),
    ("clkrst", 0x000000),
    ("top-level logic", 0xdbdb8d),
    ("memories", 0xd9d9d9),
    ("clock tree", 0x636363),
    ("repair buffers", 0x969696),
    ("hold buffers", 0xbdbdbd),
]
SPARES = ("spare clusters", 0x000000)
MEMORY_FRAME = 0x525252

# Memory labels by instance name, for the row of macros
MEMORY_LABELS = [(re.compile(r"g_bank\[(\d+)\]"), "bank"), (re.compile(r"g_mem\[(\d+)\]"), "coef")]
SPARE_CLUSTER = re.compile(r"spare_(c\d+)_")

# Logic without a unit in its name takes one from its neighbours, but only
# from this set
LANE_PARTS = {"lane core", "lane buses"} | {f"slice {chain}" for chain in range(8)}
LANE_1_PARTS = LANE_PARTS - {"lane core"} | {"lane 1 core"}
INGEST_PARTS = {"ingest assemblers", "ingest control"}
FUNCTIONAL = {name for name, _ in UNITS} - {"memories", "clock tree", "repair buffers", "hold buffers",
                                            "top-level logic"}
TOP_UNITS = ["bank", "gather", "smoother", "coef", "apply", "regs_bridge", "regs", "clkrst"]

# Nets wider than this (clocks, resets, enables) say little about where a cell belongs
NEIGHBOUR_NET_LIMIT = 24


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def def_statements(handle, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    for line in handle:
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            return
        statement.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(statement)
            statement = []
    raise SystemExit(f"unit picture: no complete {section} section")


def read_def(path, with_nets):
    units = 1000.0
    die = None
    components = []
    nets = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [float(value) / units for value in match.groups()]
                break
        for statement in def_statements(handle, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            if not match:
                if " UNPLACED" in statement:
                    continue
                raise SystemExit(f"unit picture: cannot read the component {statement[:100]}")
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
        if with_nets:
            for statement in def_statements(handle, "NETS"):
                head = statement.split(" + ")[0]
                pins = re.findall(r"\( (\S+) \S+ \)", head)
                nets.append([pin.replace("\\", "") for pin in pins if pin != "PIN"])
    if die is None:
        raise SystemExit(f"unit picture: no DIEAREA in {path}")
    return die, components, nets


def unit_from_name(name, master, memory):
    """Unit of a cell by its name, or a set of units to choose from by its neighbours."""
    if master == memory:
        return "memories"
    if name.startswith("spare_"):
        return SPARES[0]
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if name.startswith(("clkbuf", "clkload", "clock_", "aclk_", "memory_clock")) or master.startswith("ICG"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    is_buffer = re.match(r"(BUF|INV|HB)", master) is not None
    if name.startswith(("rebuffer", "load", "input", "output", "port_buffer", "split", "wire")) and is_buffer:
        return "repair buffers"
    # A second lane's core has a colour of its own; slices of one chain share one
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(.*)", name)
    if match:
        second = match.group(1) != "0"
        rest = match.group(2)
        slice_match = re.match(r"g_slice\[(\d)\]", rest)
        if slice_match:
            return f"slice {slice_match.group(1)}"
        if rest.startswith(("u_core.", "u_seq.")):
            return "lane 1 core" if second else "lane core"
        if rest.startswith("_"):
            return LANE_1_PARTS if second else LANE_PARTS
        return "lane buses"
    if name.startswith("u_ingest."):
        rest = name[len("u_ingest."):]
        if rest.startswith(("low_half", "beat_west", "beat_east", "g_assembler")):
            return "ingest assemblers"
        if rest.startswith("_"):
            return INGEST_PARTS
        return "ingest control"
    for unit in TOP_UNITS:
        if name.startswith(f"u_{unit}."):
            return unit
    return FUNCTIONAL


def assign_units(components, nets, memory):
    unit = {}
    choices = {}
    for name, master, *_ in components:
        found = unit_from_name(name, master, memory)
        if isinstance(found, set):
            choices[name] = found
        elif found is not None:
            unit[name] = found

    neighbours = collections.defaultdict(list)
    for pins in nets:
        if len(pins) > NEIGHBOUR_NET_LIMIT:
            continue
        for pin in pins:
            if pin in choices:
                neighbours[pin].extend(other for other in pins if other != pin)

    # Rounds of majority votes, so that each cell takes the unit of the
    # nearest cells that have one
    while choices:
        decided = {}
        for name, allowed in choices.items():
            votes = collections.Counter(unit[other] for other in neighbours[name]
                                        if unit.get(other) in allowed)
            if votes:
                decided[name] = votes.most_common(1)[0][0]
        if not decided:
            break
        unit.update(decided)
        for name in decided:
            del choices[name]
    for name, allowed in choices.items():
        unit[name] = "lane core" if allowed is LANE_PARTS else "lane 1 core" if allowed is LANE_1_PARTS \
            else "ingest control" if allowed is INGEST_PARTS else "top-level logic"
    return unit, len(choices)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--memory", default="fakeram_256x128")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="cells and area of each unit, with the centre of its area")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, components, nets = read_def(args.def_path, with_nets=True)
    unit, undecided = assign_units(components, nets, args.memory)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {name: layout.layer(index + 10, 0, name) for index, (name, _) in enumerate(UNITS + [SPARES])}
    outline = layout.layer(1, 0, "die")
    text_layer = layout.layer(2, 0, "text")
    top.shapes(outline).insert(db.DBox(*die))

    area = collections.Counter()
    count = collections.Counter()
    moment_x = collections.Counter()
    clusters = collections.defaultdict(list)
    memories = []
    for name, master, x, y, orient in components:
        if name not in unit:
            continue
        if master not in sizes:
            raise SystemExit(f"unit picture: no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(layers[unit[name]]).insert(box)
        if unit[name] == SPARES[0]:
            match = SPARE_CLUSTER.match(name)
            clusters[match.group(1) if match else name].append(box.center())
        elif unit[name] == "memories":
            memories.append((name, box))
        area[unit[name]] += width * height
        count[unit[name]] += 1
        moment_x[unit[name]] += (x + width / 2) * width * height

    generator = db.TextGenerator.default_generator()

    def text(string, x, y, size):
        return generator.text(string, layout.dbu, size).moved(db.Vector(int(x / layout.dbu), int(y / layout.dbu)))

    # Memory names near the top of each macro
    for name, box in memories:
        for pattern, role in MEMORY_LABELS:
            match = pattern.search(name)
            if match:
                label = text(f"{role} {match.group(1)}", 0, 0, 3.0)
                shift = box.center().x - label.bbox().center().x * layout.dbu
                top.shapes(text_layer).insert(label.moved(db.Vector(int(shift / layout.dbu),
                                                                    int((box.top - 6.0) / layout.dbu))))
                break

    # Spare clusters, a ring around the centre of each
    def ring(centre, outer, inner):
        steps = 32
        points = [db.DPoint(centre.x + outer * math.cos(2 * math.pi * k / steps),
                            centre.y + outer * math.sin(2 * math.pi * k / steps)) for k in range(steps)]
        hole = [db.DPoint(centre.x + inner * math.cos(2 * math.pi * k / steps),
                          centre.y + inner * math.sin(2 * math.pi * k / steps)) for k in range(steps)]
        polygon = db.DPolygon(points)
        polygon.insert_hole(hole)
        return polygon

    for points in clusters.values():
        centre = db.DPoint(sum(p.x for p in points) / len(points), sum(p.y for p in points) / len(points))
        top.shapes(layers[SPARES[0]]).insert(ring(centre, 3.2, 2.4))

    # Legend under the die, swatch and name in columns
    columns = 5
    column_width = (die[2] - die[0]) / columns
    row_height = 6.0
    legend_top = die[1] - 6.0
    entries = [entry for entry in UNITS if count[entry[0]]] + [SPARES]
    for index, (name, _) in enumerate(entries):
        x = die[0] + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * row_height
        if name == SPARES[0]:
            top.shapes(layers[name]).insert(ring(db.DPoint(x + 2.0, y + 2.0), 2.4, 1.6))
        else:
            top.shapes(layers[name]).insert(db.DBox(x, y, x + 4.0, y + 4.0))
        top.shapes(text_layer).insert(text(name, x + 6.0, y, 3.6))
    legend_bottom = legend_top - ((len(entries) - 1) // columns + 1) * row_height
    if args.title:
        top.shapes(text_layer).insert(text(args.title, die[0], die[3] + 3.0, 4.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    with tempfile.TemporaryDirectory() as folder:
        drawing = os.path.join(folder, "units.gds")
        layout.write(drawing)
        cellview = view.load_layout(drawing, True)
    view.max_hier()
    view.clear_layers()
    # Layers by their GDS numbers, since a layer without shapes is not written
    # and the loaded layout's indexes then differ from ours
    numbers = {index: (info.layer, info.datatype) for index, info in
               ((index, layout.get_info(index)) for index in layout.layer_indexes())}
    drawn = [(outline, 0x000000, False), (text_layer, 0x000000, True)]
    drawn += [(layers[name], colour, True) for name, colour in UNITS + [SPARES]]
    # Memories first, so that cells over their halos stay visible
    drawn.sort(key=lambda item: item[0] != layers["memories"])
    for layer_index, colour, filled in drawn:
        properties = lay.LayerProperties()
        properties.source_layer, properties.source_datatype = numbers[layer_index]
        properties.source_cellview = cellview
        properties.fill_color = colour
        properties.frame_color = MEMORY_FRAME if layer_index == layers["memories"] else colour
        properties.dither_pattern = 0 if filled else 1
        view.insert_layer(view.end_layers(), properties)
    extent = db.DBox(die[0] - 2.0, legend_bottom - 2.0, die[2] + 2.0, die[3] + 10.0)
    view.zoom_box(extent)
    height = int(args.width * extent.height() / extent.width())
    view.save_image(args.out, args.width, height)

    if args.table:
        with open(args.table, "w") as handle:
            handle.write(f"{'unit':<20} {'cells':>7} {'area_um2':>9} {'centre_x_um':>11}\n")
            for name, _ in UNITS + [SPARES]:
                if count[name]:
                    handle.write(f"{name:<20} {count[name]:>7} {area[name]:>9.1f} "
                                 f"{moment_x[name] / area[name]:>11.1f}\n")
    print(f"unit picture: {sum(count.values()) - count[SPARES[0]]} cells in {len(count) - bool(count[SPARES[0]])} "
          f"units, {count[SPARES[0]]} spare cells in {len(clusters)} spare clusters, "
          f"{undecided} cells left to their default unit, written to {args.out}")


if __name__ == "__main__":
    main()
