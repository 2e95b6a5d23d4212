#!/usr/bin/env python3
"""Mask list of a metal-only ECO: the layers whose shapes differ between two GDS files of one block."""

import argparse
import collections
import glob
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
LYT_SUFFIXES = {"PIN": "pin", "LABEL": "label"}


class MaskError(Exception):
    pass


class LayerName:
    def __init__(self, name, purpose, source):
        self.name = name
        self.purpose = purpose
        self.source = source

    def label(self):
        return f"{self.name} {self.purpose}" if self.purpose else self.name


def split_purpose(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return " ".join(words), ""


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


# Layer name sources

def read_lyp(path):
    """Names of a KLayout layer properties file, such as "19 / 0 M1 drawing" or "M1 drawing - 19/0"."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the layer properties {path}: {error}")
    for properties in root.iter("properties"):
        source = (properties.findtext("source") or "").split("@")[0]
        key = layer_key(source)
        text = properties.findtext("name") or ""
        text = re.sub(r"\d+\s*/\s*\d+", " ", text).replace(" - ", " ").strip(" -")
        if key is None or not text:
            continue
        name, purpose = split_purpose(text)
        names.setdefault(key, LayerName(name, purpose, os.path.basename(path)))
    return names


def read_lyt(path):
    """Names of the LEF/DEF layer map in a KLayout technology file, such as 'M1.PIN : 19/251'."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"cannot read the technology {path}: {error}")
    for mapping in root.iter("layer-map"):
        for text, layer, datatype in re.findall(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            name, _, suffix = text.strip().partition(".")
            purpose = LYT_SUFFIXES.get(suffix.upper(), suffix.lower())
            names.setdefault((int(layer), int(datatype)), LayerName(name, purpose, os.path.basename(path)))
    return names


def read_text_map(path):
    """Lines of "NAME LAYER/DATATYPE", "NAME PURPOSE LAYER/DATATYPE" or "NAME PURPOSE LAYER DATATYPE"."""
    names = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MaskError(f"cannot read the layer map {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        key = None
        if len(words) in (2, 3):
            key = layer_key(words[-1])
            purpose = words[1].lower() if len(words) == 3 else ""
        elif len(words) == 4 and words[2].isdigit() and words[3].isdigit():
            key = (int(words[2]), int(words[3]))
            purpose = words[1].lower()
        if key is None:
            raise MaskError(f"{path}:{number}: unparsed layer map line '{line.strip()}'")
        names.setdefault(key, LayerName(words[0], purpose, os.path.basename(path)))
    return names


def read_names(path):
    if not os.path.isfile(path):
        raise MaskError(f"missing layer map {path}")
    if path.endswith(".lyp"):
        return read_lyp(path)
    if path.endswith(".lyt"):
        return read_lyt(path)
    return read_text_map(path)


def kit_layer_files(platform):
    folder = os.path.join(platform, "KLayout")
    files = sorted(glob.glob(os.path.join(folder, "*.lyp"))) + sorted(glob.glob(os.path.join(folder, "*.lyt")))
    if not any(path.endswith(".lyp") for path in files):
        raise MaskError(f"no layer properties file (.lyp) in {folder}")
    return files


# Classification
# A layer is a metal mask when the kit names it Mn, with n a metal level of
# the kit, or Vn between two such levels (Vn joins Mn and Mn+1). Its pin,
# label, net and blockage datatypes belong to the same level but make no
# mask of their own. Everything else is a base layer: wells, fins, active,
# gate, gate cut, implants, Vt layers, LIG, LISD, V0, boundaries, and a via
# with no metal above it.

def classify(names, kit_sources):
    levels = {int(match.group(1)) for entry in names.values() if entry.source in kit_sources
              for match in [re.fullmatch(r"M(\d+)", entry.name)] if match}
    classes = {}
    for key, entry in names.items():
        match = re.fullmatch(r"([MV])(\d+)", entry.name)
        metal = False
        if match:
            level = int(match.group(2))
            metal = level in levels and (match.group(1) == "M" or level + 1 in levels)
        if not metal:
            classes[key] = "base"
        elif entry.purpose in ("", "drawing"):
            classes[key] = "metal mask"
        else:
            classes[key] = f"metal {entry.purpose}"
    return classes


def stack_order(key, names):
    """Metal masks in the order of the stack: M1 V1 M2 V2 ..."""
    match = re.fullmatch(r"([MV])(\d+)", names[key].name)
    if not match:
        return (1000, key)
    return (2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0), key)


# Layout reading

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"missing file {path}")
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise MaskError(f"cannot read {path}: not a GDS stream (no HEADER record at its start)")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        raise MaskError(f"no cell {top_name} in {path} (top cells: {tops})")
    return layout, top


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def instance_key(instance, cell_names):
    if instance.is_complex():
        trans = ("complex", str(instance.cplx_trans))
    else:
        simple = instance.trans
        trans = (simple.rot, simple.is_mirror(), simple.disp.x, simple.disp.y)
    if instance.is_regular_array():
        trans += (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return (cell_names[instance.cell_index],) + trans


def text_key(text):
    return (text.string, text.trans.rot, text.trans.is_mirror(), text.trans.disp.x, text.trans.disp.y)


class Tree:
    """The cells under one top, their instances by key, and how often each is placed."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.indexes = layer_indexes(layout)
        self.cell_names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        self.placements = collections.Counter({top.cell_index(): 1})
        self.instances = {}
        for index in layout.each_cell_top_down():
            count = self.placements.get(index, 0)
            if count == 0:
                continue
            cell = layout.cell(index)
            keys = collections.Counter()
            for instance in cell.each_inst():
                keys[instance_key(instance, self.cell_names)] += 1
                self.placements[instance.cell_index] += count * instance.size()
            self.instances[cell.name] = keys

    def cells(self):
        return {self.cell_names[index]: self.layout.cell(index) for index in self.placements}

    def shape_counts(self):
        counts = collections.Counter()
        for key, layer in self.indexes.items():
            for index, count in self.placements.items():
                counts[key] += count * self.layout.cell(index).shapes(layer).size()
        return counts

    def shapes(self, cell, key):
        layer = self.indexes.get(key)
        return None if layer is None else cell.shapes(layer)


# A region built from shapes keeps texts as zero-area polygons, so texts are
# left out of every region here and compared on their own.
NO_TEXTS = db.Shapes.SAll ^ db.Shapes.STexts


def polygons(layout, cell, layer, search=None):
    if search is None:
        iterator = db.RecursiveShapeIterator(layout, cell, layer)
        iterator.max_depth = 0
    else:
        iterator = db.RecursiveShapeIterator(layout, cell, layer, search, False)
    iterator.shape_flags = NO_TEXTS
    return db.Region(iterator)


def own_region(tree, cell, key):
    layer = tree.indexes.get(key)
    return db.Region() if layer is None else polygons(tree.layout, cell, layer)


def own_texts(tree, cell, key):
    shapes = tree.shapes(cell, key)
    if shapes is None:
        return collections.Counter()
    return collections.Counter(text_key(shape.text) for shape in shapes.each(db.Shapes.STexts))


def changed_layers(before, after, cell_before, cell_after, keys):
    changed = set()
    for key in keys:
        shapes_before = before.shapes(cell_before, key)
        shapes_after = after.shapes(cell_after, key)
        if (shapes_before is None or shapes_before.is_empty()) and (shapes_after is None or shapes_after.is_empty()):
            continue
        if not (own_region(before, cell_before, key) ^ own_region(after, cell_after, key)).is_empty():
            changed.add(key)
        elif own_texts(before, cell_before, key) != own_texts(after, cell_after, key):
            changed.add(key)
    return changed


# Comparison
# Both files come from one flow, so nearly every cell and instance is the
# same in both, and a flat XOR of every layer (17 million shapes a file on
# the block) would mostly compare equal shapes. Instead each cell below the
# top is compared by its own shapes and instances, and the top by its own
# shapes and its instance list. Only the areas that can differ (the XOR of
# the top's own shapes, unmatched instances, and instances of cells that
# differ) are flattened and XORed. Outside them both layouts hold the same
# shapes, so the XOR inside them is exactly the XOR of the whole layer.

def dirty_cells(before, after, keys):
    """Cells present in both trees whose flattened content differs, with the layers it differs on."""
    cells_before = before.cells()
    cells_after = after.cells()
    dirty = {}
    for index in before.layout.each_cell_bottom_up():
        name = before.cell_names[index]
        if name not in cells_before or name not in cells_after or name == before.top.name:
            continue
        cell_before, cell_after = cells_before[name], cells_after[name]
        if before.instances[name] != after.instances[name]:
            dirty[name] = set(keys)
            continue
        layers = changed_layers(before, after, cell_before, cell_after, keys)
        for child in cell_before.each_child_cell():
            layers |= dirty.get(before.cell_names[child], set())
        if layers:
            dirty[name] = layers
    return dirty


def suspects(tree, other, dirty):
    """Top instances that the other tree lacks, or whose cell differs, with the layers concerned (None for all)."""
    unmatched = tree.instances[tree.top.name] - other.instances[other.top.name]
    found = []
    if not unmatched and not dirty:
        return found
    for instance in tree.top.each_inst():
        name = tree.cell_names[instance.cell_index]
        if unmatched and instance_key(instance, tree.cell_names) in unmatched:
            found.append((instance, None))
        elif name in dirty:
            found.append((instance, dirty[name]))
    return found


def region_texts(tree, key, search):
    counter = collections.Counter()
    layer = tree.indexes.get(key)
    if layer is None:
        return counter
    iterator = db.RecursiveShapeIterator(tree.layout, tree.top, layer, search, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        counter[text_key(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return counter


def compare_layer(before, after, found, key):
    """XOR area in square database units, XOR polygon count and differing text count on one layer."""
    search = db.Region()
    own = own_region(before, before.top, key) ^ own_region(after, after.top, key)
    for polygon in own.each():
        search.insert(polygon.bbox())
    texts_before = own_texts(before, before.top, key)
    texts_after = own_texts(after, after.top, key)
    for text in (texts_before - texts_after) + (texts_after - texts_before):
        search.insert(db.Box(text[3] - 1, text[4] - 1, text[3] + 1, text[4] + 1))
    for tree, instances in zip((before, after), found):
        layer = tree.indexes.get(key)
        if layer is None:
            continue
        for instance, layers in instances:
            if layers is None or key in layers:
                box = instance.bbox(layer)
                if not box.empty():
                    search.insert(box)
    if search.is_empty():
        return 0, 0, 0

    search.merge()
    regions = []
    texts = []
    for tree in (before, after):
        layer = tree.indexes.get(key)
        if layer is None:
            regions.append(db.Region())
        else:
            regions.append(polygons(tree.layout, tree.top, layer, search))
        texts.append(region_texts(tree, key, search))
    xor = (regions[0] ^ regions[1]).merged()
    text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return xor.area(), xor.count(), text_changes


# Report

def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows]


def class_table(names, classes):
    rows = [("layer", "purpose", "L/D", "class", "named by")]
    for key in sorted(names):
        entry = names[key]
        rows.append((entry.name, entry.purpose or "-", f"{key[0]}/{key[1]}", classes[key], entry.source))
    return table(rows)


def compare(arguments, names, classes, sources):
    start = time.time()
    layout_before, top_before = read_layout(arguments.before, arguments.top)
    layout_after, top_after = read_layout(arguments.after, arguments.top)
    if abs(layout_before.dbu - layout_after.dbu) > 1e-12:
        raise MaskError(f"database units differ: {layout_before.dbu:g} um in {arguments.before}, "
                        f"{layout_after.dbu:g} um in {arguments.after}")
    read_seconds = time.time() - start

    before = Tree(layout_before, top_before)
    after = Tree(layout_after, top_after)
    counts_before = before.shape_counts()
    counts_after = after.shape_counts()
    keys = sorted(key for key in set(counts_before) | set(counts_after)
                  if counts_before[key] or counts_after[key])
    if not keys:
        raise MaskError(f"cell {arguments.top} holds no shapes in either file")
    unnamed = [f"{key[0]}/{key[1]}" for key in keys if key not in names]
    if unnamed:
        raise MaskError(f"layers {' '.join(unnamed)} have no name in the kit's layer files or the layer maps, "
                        f"so they cannot be classified")

    dirty = dirty_cells(before, after, keys)
    found = (suspects(before, after, dirty), suspects(after, before, dirty))
    results = {key: compare_layer(before, after, found, key) for key in keys}
    seconds = time.time() - start

    dbu = layout_before.dbu
    changed = [key for key in keys if results[key][0] or results[key][2]]
    masks = sorted((key for key in changed if classes[key] == "metal mask"), key=lambda key: stack_order(key, names))
    annotations = [key for key in changed if classes[key].startswith("metal ") and classes[key] != "metal mask"]
    base = [key for key in changed if classes[key] == "base"]

    def named(key):
        return f"{names[key].label()} {key[0]}/{key[1]}"

    lines = [f"Mask list of {arguments.top}",
             f"before: {arguments.before}",
             f"after: {arguments.after}",
             f"database unit: {dbu:g} um in both",
             f"layer names: {' '.join(sources)}",
             f"cells: {len(before.placements)} before, {len(after.placements)} after, "
             f"{len(dirty)} present in both with different content",
             f"time: {seconds:.1f} s ({read_seconds:.1f} s reading)",
             ""]
    rows = [("layer", "purpose", "L/D", "class", "shapes before", "shapes after", "changed",
             "XOR area um2", "XOR polygons", "texts changed")]
    for key in keys:
        area, pieces, texts = results[key]
        rows.append((names[key].name, names[key].purpose or "-", f"{key[0]}/{key[1]}", classes[key],
                     counts_before[key], counts_after[key], "yes" if key in changed else "no",
                     f"{area * dbu * dbu:.6g}", pieces, texts))
    lines += table(rows)
    lines.append("")
    lines.append(f"Mask layers to make: {len(masks)}")
    lines += [f"  {named(key)}" for key in masks]
    lines.append("Metal pin, label, net and blockage layers changed, with no mask of their own: "
                 + (", ".join(named(key) for key in annotations) or "none"))
    lines.append("Base layers changed: " + (", ".join(named(key) for key in base) or "none"))
    lines.append("")
    if base:
        count = "1 base layer differs" if len(base) == 1 else f"{len(base)} base layers differ"
        lines.append(f"FAIL: {count}: {', '.join(named(key) for key in base)}")
    elif masks or annotations:
        lines.append(f"PASS: no base layer differs; {len(masks)} metal mask layers to make: "
                     + (" ".join(names[key].name for key in masks) or "none"))
    else:
        lines.append("PASS: no layer differs; no mask to make")
    return lines, 1 if base else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", nargs="?", help="GDS of the released layout")
    parser.add_argument("after", nargs="?", help="GDS of the ECO's layout")
    parser.add_argument("--top", default="rcal")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")),
        help="the flow's platform folder, whose KLayout/*.lyp and *.lyt name the layers")
    parser.add_argument("--layer-map", action="append", default=[],
                        help="more layer names (.lyp, .lyt or text lines NAME [PURPOSE] LAYER/DATATYPE), "
                             "for layers that the kit's files do not name")
    parser.add_argument("--layer-classes", action="store_true",
                        help="print the class of every named layer and stop")
    arguments = parser.parse_args()

    status = 2
    lines = []
    try:
        kit_files = kit_layer_files(arguments.platform)
        names = {}
        for path in kit_files + arguments.layer_map:
            for key, entry in read_names(path).items():
                names.setdefault(key, entry)
        classes = classify(names, {os.path.basename(path) for path in kit_files})
        if arguments.layer_classes:
            lines = class_table(names, classes)
            status = 0
        elif not arguments.before or not arguments.after:
            raise MaskError("two GDS files are needed, before and after")
        else:
            lines, status = compare(arguments, names, classes, kit_files + arguments.layer_map)
    except MaskError as error:
        lines = [f"ERROR: {error}"]
    # A crash ends with the error status too, so that it never reads as a FAIL verdict
    except Exception as error:
        traceback.print_exc()
        lines = [f"ERROR: {type(error).__name__}: {error}"]
    print("\n".join(lines))
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
