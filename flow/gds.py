#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell layouts, and check the result."""

import argparse
import re
import sys

import klayout.db as db

# Via layers of the platform's layer map that signal routing uses (M1 to M7)
SIGNAL_VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def def_counts(path, via_names):
    """Components, and via references in the routing of the signal nets."""
    components = None
    vias = 0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                components = int(words[1])
            if words[0] in ("NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("NETS", "SPECIALNETS"):
                section = None
            elif section == "NETS":
                vias += sum(1 for word in words if word in via_names)
    return components, vias


def via_names_of(lef_paths, def_path):
    names = set()
    for path in lef_paths + [def_path]:
        in_vias = False
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*VIA\s+(\S+)", line)
                if match and not path.endswith(".def"):
                    names.add(match.group(1))
                if path.endswith(".def"):
                    if line.startswith("VIAS"):
                        in_vias = True
                    elif line.startswith("END VIAS"):
                        break
                    elif in_vias:
                        match = re.match(r"\s*-\s+(\S+)", line)
                        if match:
                            names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--empty", action="append", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt names its LEF relative to the DEF's folder, and a DEF streamed
    # from anywhere else loses its vias with only a warning, so every LEF is
    # given by its full path here.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells come in empty and take their layout from the kit's GDS below
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)
    design = None
    with open(args.def_path) as handle:
        for line in handle:
            match = re.match(r"DESIGN\s+(\S+)\s*;", line)
            if match:
                design = match.group(1)
                break
    if design is None or not layout.has_cell(design):
        sys.exit(f"gds: the DEF's design {design} is not among the cells read")

    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    top = result.create_cell(design)
    top.copy_tree(layout.cell(design))

    # Checks
    failures = []
    macros = lef_macros(args.lef)
    empty = [cell.name for cell in result.each_cell()
             if cell.is_empty() and cell.name in macros and cell.name not in args.empty]
    if empty:
        failures.append(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")
    missing = [name for name in args.empty if not result.has_cell(name)]
    if missing:
        failures.append(f"macros named as empty are not placed: {' '.join(missing)}")

    components, def_vias = def_counts(args.def_path, via_names_of(args.lef, args.def_path))
    instances = 0
    gds_vias = 0
    for instance in top.each_inst():
        if instance.cell.name in macros:
            instances += instance.size()
        else:
            gds_vias += instance.size()
    if components is None or instances != components:
        failures.append(f"{instances} cell instances in the GDS against {components} components in the DEF")
    if def_vias == 0 or gds_vias < def_vias:
        failures.append(f"{gds_vias} via instances in the GDS against {def_vias} via references in the DEF's nets")

    # Via layers by the names that the layer map gives them
    via_shapes = {}
    for name in SIGNAL_VIA_LAYERS:
        count = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name != name:
                continue
            target = result.find_layer(info.layer, info.datatype)
            if target is None:
                continue
            iterator = top.begin_shapes_rec(target)
            while not iterator.at_end():
                count += 1
                iterator.next()
        via_shapes[name] = count
        if count == 0:
            failures.append(f"no shapes on {name}")

    print(f"gds: {design}, {instances} instances, {gds_vias} via instances "
          f"({def_vias} in the DEF's nets), via shapes " +
          " ".join(f"{name} {count}" for name, count in via_shapes.items()))
    if failures:
        for failure in failures:
            print(f"gds: FAIL: {failure}")
        sys.exit(1)

    result.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
