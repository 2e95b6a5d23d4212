#!/usr/bin/env python3
"""Holds a placed rcal layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

CLOCK_MUX = re.compile(r"u_aclk_mux[./]u_mux$")
CLOCK_MUX_INPUT = "A1"


class CheckError(Exception):
    pass


# Flow settings: "set name value" lines, with braces for lists

def read_settings(path):
    """One settings file, or a list of them in which a later file's value wins."""
    if isinstance(path, (list, tuple)):
        settings = {}
        for each in path:
            settings.update(read_settings(each))
        return settings
    settings = {}
    with open(path) as handle:
        text = handle.read()
    position = 0
    line_number = 1
    while position < len(text):
        if text[position] == "\n":
            line_number += 1
            position += 1
            continue
        if text[position] in " \t":
            position += 1
            continue
        if text[position] == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        match = re.compile(r"set[ \t]+(\w+)[ \t]+").match(text, position)
        if not match:
            raise CheckError(f"{path}:{line_number}: not a plain 'set name value' line")
        name = match.group(1)
        position = match.end()
        if text[position] == "{":
            depth = 0
            start = position + 1
            while True:
                if position >= len(text):
                    raise CheckError(f"{path}:{line_number}: unbalanced braces in {name}")
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            value = text[start:position]
            line_number += value.count("\n")
            settings[name] = ("braced", value)
            position += 1
        else:
            end = re.compile(r"[^\s;]+").match(text, position)
            if not end:
                raise CheckError(f"{path}:{line_number}: no value for {name}")
            settings[name] = end.group(0)
            position = end.end()
        rest = re.compile(r"[ \t]*(?:#[^\n]*)?(?:\n|$)").match(text, position)
        if not rest:
            raise CheckError(f"{path}:{line_number}: more than one value for {name}")
        position = rest.end()
        line_number += 1
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"the flow settings have no {name}")
    value = settings[name]
    braced = isinstance(value, tuple)
    if braced:
        value = value[1]
    if kind is list:
        return value.split() if braced else [value]
    if braced:
        value = value.strip()
        if len(value.split()) != 1:
            raise CheckError(f"setting {name} is a list, expected one value")
    try:
        return kind(value)
    except ValueError:
        raise CheckError(f"setting {name} = {value} is not a {kind.__name__}")


# LEF: size, class and pin directions of each macro

def read_lef(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"LEF {path} is missing")
        current = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "pins": {}}
                    macros[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# DEF: statements of the sections this check reads

def unescape(name):
    return name.replace("\\", "")


def def_sections(path):
    with open(path) as handle:
        text = handle.read()
    sections = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = [part.strip() for part in match.group(1).split(";") if part.strip()] if match else None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise CheckError(f"{path} has no UNITS or rectangular DIEAREA")
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            raise CheckError(f"{path} has no {name} section")
    scale = float(units.group(1))
    sections["die"] = tuple(int(value) / scale for value in die.groups())
    sections["scale"] = scale
    return sections


def read_def(path, lef):
    sections = def_sections(path)
    scale = sections["scale"]
    components = {}
    for statement in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed component: {statement[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        if master not in lef:
            raise CheckError(f"component {name} has master {master}, which no LEF read here defines")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place:
            raise CheckError(f"component {name} is not placed")
        width, height = lef[master]["size"]
        orient = place.group(4)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        components[name] = {"master": master, "box": (x, y, x + width, y + height), "orient": orient}

    pins = {}
    for statement in sections["PINS"]:
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        name = unescape(match.group(1))
        use = re.search(r"\+ USE (\w+)", statement)
        way = re.search(r"\+ DIRECTION (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layers or not place:
            raise CheckError(f"pin {name} has no shape or is not placed")
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "direction": way.group(1) if way else None,
            "layers": sorted({layer[0] for layer in layers}),
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale),
            "shapes": [(layer[0],) + tuple(int(value) for value in layer[1:]) for layer in layers],
            "origin": (int(place.group(1)), int(place.group(2))),
            "orient": place.group(3),
        }

    blockages = []
    for statement in sections["BLOCKAGES"] or []:
        match = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match:
            soft = "+ SOFT" in match.group(1)
            blockages.append((soft, tuple(int(value) / scale for value in match.groups()[1:])))

    nets = {}
    signal_layers = set()
    for statement in sections["NETS"]:
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unparsed net: {statement[:80]}")
        name = unescape(match.group(1))
        body = match.group(2)
        head = body.split("+", 1)[0]
        nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", body):
            signal_layers.add(layer)
    return {"die": sections["die"], "scale": scale, "components": components, "pins": pins,
            "blockages": blockages, "nets": nets, "signal_layers": signal_layers}


# Synthesized netlist: the master and name of each instance

def netlist_cells(path, lef):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    cells = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) in lef:
                cells.append((match.group(1), unescape(match.group(2))))
    if not cells:
        raise CheckError(f"no library cell found in {path}")
    return cells


# Master that a cell has after the scan swap: every flip-flop but the kept
# synchronizer stages becomes the scan flop of the same edge, drive and Vt
def after_scan_swap(master, name, keep, lef):
    if not re.match(r"(DFF|DHL|DLL)", master) or any(fnmatch.fnmatchcase(name, p) for p in keep):
        return master
    match = re.fullmatch(r"DFF([HL])QNx(\d)_(ASAP7_75t_\w+)", master)
    twin = f"SDF{match.group(1)}x{match.group(2)}_{match.group(3)}" if match else None
    if twin not in lef:
        raise CheckError(f"flip-flop {name} ({master}) has no scan twin in the LEF")
    return twin


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


# Outline and starting utilization

def check_outline(report, settings, design, lef, netlist, memory_area):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    target = setting(settings, "aspect_ratio", float)
    aspect = width / height
    report.check("outline", abs(aspect - target) <= 0.05 * target,
                 f"{width:.3f} x {height:.3f} um, aspect {aspect:.3f} against {target}")
    frozen = [float(value) for value in setting(settings, "outline_frozen", list)]
    if len(frozen) == 2:
        report.check("frozen outline", abs(width - frozen[0]) < 0.0005 and abs(height - frozen[1]) < 0.0005,
                     f"{width:.3f} x {height:.3f} um against the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
    elif frozen:
        raise CheckError(f"setting outline_frozen has {len(frozen)} values, expected width and height or none")
    else:
        print("NOTE  frozen outline: none in the settings yet, so the outline is held to its aspect alone")

    def area(master):
        return lef[master]["size"][0] * lef[master]["size"][1]

    keep = setting(settings, "scan_keep_patterns", list)
    logic = [(master, name) for master, name in netlist if lef[master]["class"] != "BLOCK"]
    synthesized = sum(area(master) for master, _ in logic)
    cells = sum(area(after_scan_swap(master, name, keep, lef)) for master, name in logic)
    start = cells / (width * height - memory_area)
    goal = setting(settings, "utilization", float)
    # The outline stays frozen when the cells shrink, so the utilization is a ceiling.
    report.check("utilization", start <= goal,
                 f"cells after the scan swap {cells:.0f} um2 ({synthesized:.0f} um2 synthesized) fill "
                 f"{100 * start:.2f}% of the area left by the memories and halos, at most {100 * goal:.0f}%")

    placed = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1])
                 for c in design["components"].values() if lef[c["master"]]["class"] != "BLOCK")
    print(f"      placed cells, taps and buffers included: {placed:.0f} um2, "
          f"{100 * placed / (width * height - memory_area):.1f}% of that area")


# Memory row: order, orientation, the north strip above it, channels and abutment

def memory_roles(settings, name):
    roles = []
    for kind in ("bank", "coef"):
        match = re.search(setting(settings, f"{kind}_pattern"), name)
        if match:
            roles.append(f"{kind}:{int(match.group(1))}")
    return roles


def check_memories(report, settings, design, lef):
    master = setting(settings, "memory_master")
    channel = setting(settings, "channel_width", float)
    expected = setting(settings, "memory_row", list)
    memories = sorted(((c["box"][0], name, c) for name, c in design["components"].items()
                       if c["master"] == master), key=lambda item: item[0])
    roles = []
    for _, name, _ in memories:
        found = memory_roles(settings, name)
        roles.append(found[0] if len(found) == 1 else f"unknown({name})")
    report.check("memory order", roles == expected,
                 f"west to east {' '.join(roles)}" if roles != expected else f"{len(roles)} memories in the planned order")

    top = design["die"][3] - setting(settings, "north_strip_height", float)
    problems = []
    for index, (_, name, memory) in enumerate(memories):
        box = memory["box"]
        want = "FN" if index % 2 == 0 else "N"
        if memory["orient"] != want:
            problems.append(f"{name} is {memory['orient']}, expected {want}")
        if abs(box[3] - top) > 1e-3:
            problems.append(f"{name} top at {box[3]:.3f}, planned at {top:.3f} below the north strip")
        if box[0] < design["die"][0] - 1e-3:
            problems.append(f"{name} outside the die")
        if index % 2 == 1:
            gap = box[0] - memories[index - 1][2]["box"][2]
            if abs(gap - channel) > 1e-3:
                problems.append(f"channel before {name} is {gap:.3f} um")
        elif index > 0:
            gap = box[0] - memories[index - 1][2]["box"][2]
            if abs(gap) > 1e-3:
                problems.append(f"{name} leaves {gap:.3f} um to the pair before")
    report.check("memory orientation and row", not problems,
                 "; ".join(problems[:5]) if problems else "west members MY, east members R0, under the north strip, "
                 f"{channel} um channels, backs abutting")

    row_end = memories[-1][2]["box"][2] if memories else 0.0
    column = design["die"][2] - row_end
    minimum = setting(settings, "east_column_min", float)
    report.check("east column", column >= minimum, f"{column:.1f} um east of the row, at least {minimum}")
    return memories


# Keep-outs: halos, channels and the soft blockages over them

def check_keepouts(report, settings, design, lef, memories):
    pin_face = setting(settings, "halo_pin_face", float)
    south = setting(settings, "halo_south", float)
    keepouts = []
    channels = []
    for index, (_, name, memory) in enumerate(memories):
        x1, y1, x2, y2 = memory["box"]
        if memory["orient"] == "FN":
            keepouts.append((x1, y1 - south, x2 + pin_face, y2))
        else:
            keepouts.append((x1 - pin_face, y1 - south, x2, y2))
        if index % 2 == 0 and index + 1 < len(memories):
            channels.append((x2, y1, memories[index + 1][2]["box"][0], y2))
    intruders = [name for name, c in design["components"].items()
                 if lef[c["master"]]["class"] != "BLOCK" and any(overlaps(c["box"], k) for k in keepouts)]
    report.check("halos and channels", not intruders,
                 f"{len(intruders)} cells inside, such as {', '.join(intruders[:3])}" if intruders
                 else f"no cell inside the {len(keepouts)} halos")
    soft = [box for is_soft, box in design["blockages"] if is_soft]
    missing = [c for c in channels if not any(b[0] <= c[0] + 1e-3 and b[2] >= c[2] - 1e-3 and
                                              b[1] <= c[1] + 1e-3 and b[3] >= c[3] - 1e-3 for b in soft)]
    report.check("channel blockages", bool(channels) and not missing,
                 f"{len(channels) - len(missing)} of {len(channels)} channels under a soft blockage")


# Pins: edge by interface, layers, none on the west edge

def check_pins(report, settings, design, memories):
    x1, y1, x2, y2 = design["die"]
    coef = [m[2]["box"] for m in memories if memory_roles(settings, m[1])[:1] and
            memory_roles(settings, m[1])[0].startswith("coef")]
    coef_low = min(box[0] for box in coef) if coef else None
    coef_high = max(box[2] for box in coef) if coef else None
    span = setting(settings, "pins_south_span", float)
    south_low = x1 + (x2 - x1) * (1 - span) / 2
    south_high = x2 - (x2 - x1) * (1 - span) / 2
    layers = {"south": setting(settings, "pin_layers_vertical", list),
              "north": setting(settings, "pin_layers_north", list),
              "east": setting(settings, "pin_layers_horizontal", list)}
    problems = []
    counts = {"south": 0, "north": 0, "east": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"][-1:] != ["M9"]:
                problems.append(f"supply pin {name} on {','.join(pin['layers'])}, not on M9")
            continue
        x, y = pin["at"]
        distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
        edge = min(distances, key=distances.get)
        wanted = [side for side in ("south", "north", "east")
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in setting(settings, f"pins_{side}", list))]
        if len(wanted) != 1:
            problems.append(f"{name} matches {len(wanted)} edges in the settings")
            continue
        if edge != wanted[0]:
            problems.append(f"{name} on the {edge} edge, planned {wanted[0]}")
            continue
        counts[edge] += 1
        if not set(pin["layers"]) <= set(layers[edge]):
            problems.append(f"{name} on {','.join(pin['layers'])}, planned {'/'.join(layers[edge])}")
        if edge == "south" and not south_low <= x <= south_high:
            problems.append(f"{name} at x {x:.1f}, outside the centre {south_low:.1f} to {south_high:.1f}")
        if edge == "north" and (coef_low is None or not coef_low <= x <= coef_high):
            problems.append(f"{name} at x {x:.1f}, not above the coefficient memories")
    report.check("pins", not problems,
                 "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
                 if problems else f"south {counts['south']}, north {counts['north']}, east {counts['east']}, west 0")


# Pins against the frozen pin table: layer, shape and place of every
# signal pin, which also fixes the order along each edge

def read_pin_table(path):
    if not os.path.isfile(path):
        raise CheckError(f"pin table {path} is missing")
    units = None
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.match(r"# units (\d+) per um$", line.strip())
            if found:
                units = int(found.group(1))
                continue
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 12:
                raise CheckError(f"{path}:{number}: not a pin row")
            port, direction, layer = words[:3]
            try:
                box = tuple(int(value) for value in words[3:7])
                origin = (int(words[7]), int(words[8]))
            except ValueError:
                raise CheckError(f"{path}:{number}: coordinates are not whole database units")
            if units and words[9:11] != [f"{value / units:.3f}" for value in origin]:
                raise CheckError(f"{path}:{number}: origin in um does not match the database units")
            if port in rows:
                raise CheckError(f"{path}:{number}: port {port} listed twice")
            rows[port] = {"direction": direction, "shapes": [(layer,) + box], "origin": origin, "orient": words[11]}
    if units is None or not rows:
        raise CheckError(f"pin table {path} has no units line or no rows")
    return units, rows


def check_pin_table(report, design, table_path):
    units, table = read_pin_table(table_path)
    if units != design["scale"]:
        raise CheckError(f"pin table in {units} units per um, the layout in {design['scale']:.0f}")

    def describe(pin):
        layer, x1, y1, x2, y2 = pin["shapes"][0] if len(pin["shapes"]) == 1 else ("?", 0, 0, 0, 0)
        shapes = f"{layer} ( {x1} {y1} ) ( {x2} {y2} )" if len(pin["shapes"]) == 1 else f"{len(pin['shapes'])} shapes"
        return f"{pin['direction']} {shapes} at ( {pin['origin'][0]} {pin['origin'][1]} ) {pin['orient']}"

    problems = []
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(table)):
        if name not in table:
            problems.append(f"{name} is not in the table")
        elif name not in signal:
            problems.append(f"{name} is in the table but not in the layout")
        else:
            placed, planned = describe(signal[name]), describe(table[name])
            if placed != planned:
                problems.append(f"{name} {placed}, table {planned}")
    report.check("pin table", not problems,
                 "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
                 if problems else f"{len(signal)} signal pins on the layer, shape and place of {table_path}")


# Routing layers against the specification's top layer

def check_layers(report, settings, design, limits_path):
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        raise CheckError(f"{limits_path} gives no routing top_layer")
    order = [f"M{n}" for n in range(1, 10)]
    flow_top = setting(settings, "routing_layer_max")
    high_pins = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and any(order.index(layer) > order.index(top) for layer in pin["layers"] if layer in order)]
    high_wires = sorted(layer for layer in design["signal_layers"] if layer in order and order.index(layer) > order.index(top))
    report.check("routing layers", order.index(flow_top) <= order.index(top) and not high_pins and not high_wires,
                 f"router up to {flow_top}, specification's top layer {top}, "
                 f"{len(high_pins)} signal pins and {len(high_wires)} signal wire layers above it")


# Scan chains traced through the netlist of the DEF

def check_chains(report, settings, design, lef):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net

    def direction(inst, pin):
        return lef[components[inst]["master"]]["pins"].get(pin)

    def is_buffer(inst):
        return re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]) is not None

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    def source_port(net, through):
        for _ in range(64):
            found = driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == "PIN":
                return pin
            master = components[inst]["master"]
            follow = through(inst, master)
            if follow is None or (inst, follow) not in net_of:
                return None
            net = net_of[(inst, follow)]
        return None

    # The aclk domain's clock multiplexer is followed through its functional
    # input, so that a chain keeps the clock of its domain
    def clock_through(inst, master):
        if master.startswith("ICG"):
            return "CLK"
        if CLOCK_MUX.search(inst.replace("\\", "")):
            return CLOCK_MUX_INPUT
        return "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None

    def data_through(inst, master):
        return "A" if re.match(r"(BUF|INV|HB)", master) else None

    # Loads of a net, looking through buffers and inverters
    def reached(net):
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or direction(inst, pin) == "OUTPUT":
                    continue
                if is_buffer(inst):
                    for out_pin, way in lef[components[inst]["master"]]["pins"].items():
                        if way == "OUTPUT" and (inst, out_pin) in net_of:
                            todo.append(net_of[(inst, out_pin)])
                else:
                    found.append((inst, pin))
        return found

    keep = setting(settings, "scan_keep_patterns", list)
    not_last = setting(settings, "scan_not_last_patterns", list)
    flops = {name for name, c in components.items() if re.match(r"(DFF|SDF|DHL|DLL)", c["master"])}
    scan = {name for name in flops if components[name]["master"].startswith("SDF")}
    plain = sorted(name for name in flops - scan if not any(fnmatch.fnmatchcase(name, p) for p in keep))
    report.check("scan flops", not plain and scan,
                 f"{len(plain)} flip-flops outside the synchronizers are not scan flops, such as {plain[:3]}"
                 if plain else f"{len(scan)} scan flops, {len(flops) - len(scan)} synchronizer stages kept")

    main_clock = setting(settings, "scan_clock_main")
    other_clock = setting(settings, "scan_clock_other")
    count_main = setting(settings, "scan_chains_clk", int)
    count_other = setting(settings, "scan_chains_aclk", int)
    chains = []
    problems = []
    in_chain = set()
    for index in range(count_main + count_other):
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in design["pins"] or port_out not in design["pins"]:
            problems.append(f"chain {index} has no scan ports")
            continue
        out_net = net_of.get(("PIN", port_out))
        gate_pin = driver(out_net) if out_net else None
        while gate_pin and gate_pin[0] != "PIN" and is_buffer(gate_pin[0]):
            gate_pin = driver(net_of.get((gate_pin[0], "A")))
        if not gate_pin or gate_pin[0] == "PIN" or not components[gate_pin[0]]["master"].startswith("AND2"):
            problems.append(f"{port_out} is not driven by an AND gate")
            continue
        gate = gate_pin[0]
        gate_inputs = {pin: net_of.get((gate, pin)) for pin in ("A", "B")}
        gating = [pin for pin, net in gate_inputs.items() if net and source_port(net, data_through) == "test_mode"]
        if len(gating) != 1:
            problems.append(f"{port_out} is not gated by test_mode")
            continue
        data_pin = "B" if gating[0] == "A" else "A"

        members = []
        net = net_of.get(("PIN", port_in))
        while True:
            loads = reached(net) if net else []
            steps = [(inst, pin) for inst, pin in loads if pin == "SI" and inst in scan]
            ends = [(inst, pin) for inst, pin in loads if inst == gate and pin == data_pin]
            if len(steps) + len(ends) != 1:
                problems.append(f"chain {index} forks or breaks after {members[-1] if members else port_in}")
                members = None
                break
            if ends:
                break
            flop = steps[0][0]
            if flop in in_chain:
                problems.append(f"{flop} lies on two chains")
                members = None
                break
            in_chain.add(flop)
            members.append(flop)
            net = net_of.get((flop, "QN"))
        if members is None:
            continue
        clocks = {source_port(net_of.get((flop, "CLK")), clock_through) for flop in members}
        chains.append((index, members, clocks))

    for index, members, clocks in chains:
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} mixes or loses clocks: {sorted(map(str, clocks))}")
        if not members:
            problems.append(f"chain {index} is empty")
        elif any(fnmatch.fnmatchcase(members[-1], p) for p in keep + not_last):
            problems.append(f"chain {index} ends on a synchronizer stage")
    # Only an unused spare flop, with D, SI and SE still tied, stays out of
    # the chains. A fix that takes one stitches it in through SI and SE.
    def on_tie(flop, pin):
        found = driver(net_of.get((flop, pin)))
        return found is not None and found[0] != "PIN" and re.match(r"TIE(LO|HI)", components[found[0]]["master"])

    spare_flops = {name for name in scan if name.startswith("spare_")}
    spares = {name for name in spare_flops - in_chain if all(on_tie(name, pin) for pin in ("D", "SI", "SE"))}
    missing = scan - in_chain - spare_flops
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:2]}")
    used = sorted(spare_flops - in_chain - spares)
    if used:
        problems.append(f"{len(used)} spare flops off their ties but on no chain, such as {used[:2]}")
    half = sorted(name for name in spare_flops & in_chain if on_tie(name, "SE"))
    if half:
        problems.append(f"spare flops on a chain with SE still tied, such as {half[:2]}")
    main = [len(m) for _, m, c in chains if c == {main_clock}]
    other = [len(m) for _, m, c in chains if c == {other_clock}]
    if len(main) != count_main or len(other) != count_other:
        problems.append(f"{len(main)} {main_clock} chains and {len(other)} {other_clock} chains, "
                        f"planned {count_main} and {count_other}")
    elif max(main) - min(main) > 1:
        problems.append(f"{main_clock} chains hold {min(main)} to {max(main)} flops")
    elif max(other) >= min(main):
        problems.append(f"the {other_clock} chain ({max(other)}) is not the shorter one")
    report.check("scan chains", not problems,
                 "; ".join(problems[:5]) if problems else
                 f"{len(main)} {main_clock} chains of {min(main)} to {max(main)} flops, "
                 f"{len(other)} {other_clock} chain of {max(other)}, each out through test_mode"
                 + (f", {len(spares)} unused spare flops outside the chains" if spares else "")
                 + (f", {len(spare_flops & in_chain)} spare flops in them" if spare_flops & in_chain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="the common settings, then the block's")
    parser.add_argument("--def", dest="def_path", required=True, help="the placed (or later) layout")
    parser.add_argument("--netlist", default="build/synth/rcal.v", help="the synthesized netlist")
    parser.add_argument("--limits", default="signoff/rcal.limits.toml")
    parser.add_argument("--pin-table", help="pin table to hold the pins to, by default the settings' pin_table")
    parser.add_argument("--pins-only", action="store_true",
                        help="compare the pins with the table alone, for a DEF with no cells")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(arguments.settings)
        table_names = setting(settings, "pin_table", list)
        table_path = arguments.pin_table or (table_names and os.path.join(
            os.path.dirname(os.path.abspath(arguments.settings[0])), os.pardir, table_names[0]))
        if arguments.pins_only:
            check_pin_table(report, read_def(arguments.def_path, {}), os.path.relpath(table_path))
            return finish(report, "pin")

        lef_dir = os.path.join(arguments.platform, "lef")
        lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
                     for vt in setting(settings, "cell_vts", list)]
        lef_files.append(os.path.join(lef_dir, setting(settings, "memory_master") + ".lef"))
        lef = read_lef(lef_files)
        design = read_def(arguments.def_path, lef)
        netlist = netlist_cells(arguments.netlist, lef)

        master = setting(settings, "memory_master")
        width, height = lef[master]["size"]
        count = len(setting(settings, "memory_row", list))
        memory_area = count * (width + setting(settings, "halo_pin_face", float)) * \
            (height + setting(settings, "halo_south", float))

        check_outline(report, settings, design, lef, netlist, memory_area)
        memories = check_memories(report, settings, design, lef)
        check_keepouts(report, settings, design, lef, memories)
        check_pins(report, settings, design, memories)
        if table_path:
            check_pin_table(report, design, os.path.relpath(table_path))
        else:
            print("NOTE  pin table: none in the settings, so the pins are held to their edges and layers alone")
        check_layers(report, settings, design, arguments.limits)
        check_chains(report, settings, design, lef)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL  the check could not run: {error}")
        return 1
    return finish(report, "floorplan and scan")


def finish(report, checks):
    if report.failures:
        print(f"{report.failures} {checks} checks failed")
        return 1
    print(f"{checks} checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
