#!/usr/bin/env python3
"""Spare cells of a placed or routed rcal layout, held to the flow's spare settings."""

import argparse
import collections
import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from approved_cells import CheckError as ClassError, classify, master_kind
from check_floorplan import CheckError as SettingsError, read_settings, setting


class ReadError(Exception):
    pass


SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z0-9_]+?)_(\d+)$")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
# The aclk domain's clock multiplexer, traced through its functional input
CLOCK_MUX = re.compile(r"u_aclk_mux[./]u_mux$")
CLOCK_MUX_INPUT = "A1"
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
SHOWN = 5


# Settings

def kind_table(settings, name):
    words = setting(settings, name, list)
    if len(words) % 3:
        raise ReadError(f"setting {name} is not a list of kind, cell and count")
    table = collections.OrderedDict()
    for kind, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or int(count) < 1:
            raise ReadError(f"setting {name}: count '{count}' of {kind} is not a positive number")
        table[kind] = (cell, int(count))
    return table


def read_plan(path):
    try:
        settings = read_settings(path)
        vt = setting(settings, "spare_vt")
        tie = setting(settings, "spare_tie")
        tie_high = setting(settings, "spare_tie_high")
        plan = {
            "reach": setting(settings, "spare_reach", float),
            "vt": vt,
            "base": kind_table(settings, "spare_kinds"),
            "aclk": kind_table(settings, "spare_kinds_aclk"),
            "extra": kind_table(settings, "spare_kinds_extra"),
            "extra_units": setting(settings, "spare_extra_units", list),
            "tie_cell": tie,
            "tie_kind": re.sub(r"x\d+$", "", tie).lower(),
            "tie_high_cell": tie_high,
            "tie_high_kind": re.sub(r"x\d+$", "", tie_high).lower(),
            "tie_pins": setting(settings, "spare_tie_pins", int),
            "tie_load": setting(settings, "spare_tie_load_ff", float),
            "site_margin": setting(settings, "spare_margin", float) if "spare_margin" in settings else 0.0,
        }
    except OSError as error:
        raise ReadError(f"cannot read the settings {path}: {error.strerror}")
    except SettingsError as error:
        raise ReadError(str(error))
    masters = {}
    for table in ("base", "aclk", "extra"):
        for kind, (cell, _) in plan[table].items():
            master = f"{cell}_ASAP7_75t_{vt}"
            if masters.setdefault(kind, master) != master:
                raise ReadError(f"spare kind {kind} has two cells in the settings")
    masters[plan["tie_kind"]] = f"{tie}_ASAP7_75t_{vt}"
    masters[plan["tie_high_kind"]] = f"{tie_high}_ASAP7_75t_{vt}"
    plan["tie_kinds"] = (plan["tie_kind"], plan["tie_high_kind"])
    plan["masters"] = masters
    plan["unit_pattern"] = re.compile(
        r"[ug]_(?:" + "|".join(re.escape(unit) for unit in plan["extra_units"]) + r")\w*(?:\[\d+\])?$")
    return plan


# LEF: size, class and pin directions

def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "class": "", "pins": {}, "clock": set()}
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin is not None and words[:2] == ["USE", "CLOCK"]:
                    macro["clock"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None:
            raise ReadError(f"LEF macro {name} has no SIZE")
    return macros


# Liberty: input pin capacitance of the cells on the tie nets

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_VALUE = re.compile(r"\b(capacitance|rise_capacitance|fall_capacitance|direction)\s*:\s*\"?([\w.+-]+)\"?\s*;")


def liberty_files(directory, corner, masters):
    flavours = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or match.group(1) not in FLAVOURS:
            raise ReadError(f"cell {master} has no Vt flavour that names a Liberty file")
        flavours.add(FLAVOURS[match.group(1)])
    try:
        names = sorted(os.listdir(directory))
    except OSError as error:
        raise ReadError(f"cannot read the Liberty folder {directory}: {error.strerror}")
    paths = []
    for flavour in sorted(flavours):
        found = [name for name in names if re.match(rf"asap7sc7p5t_\w+?_{flavour}_{corner}_", name)
                 and re.search(r"\.lib(\.gz)?$", name)]
        if not found:
            raise ReadError(f"no {flavour} {corner} Liberty file in {directory}")
        paths += [os.path.join(directory, name) for name in found]
    return paths


def group_end(text, position, path, what):
    """Position after the brace that closes the group opened just before position."""
    depth = 1
    braces = re.compile(r"[{}]")
    while depth:
        brace = braces.search(text, position)
        if brace is None:
            raise ReadError(f"Liberty {path}: {what} is not closed")
        position = brace.end()
        depth += 1 if brace.group() == "{" else -1
    return position


def top_level(text):
    """Text of a group without its nested groups."""
    kept = []
    depth = 0
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept)


def read_pin_capacitance(paths, wanted):
    """Largest of capacitance, rise and fall capacitance of each input pin, in fF."""
    found = {}
    for path in paths:
        try:
            handle = gzip.open(path, "rt") if path.endswith(".gz") else open(path)
            with handle:
                text = handle.read()
        except (OSError, EOFError) as error:
            raise ReadError(f"cannot read Liberty {path}: {error}")
        unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            if cell not in wanted:
                continue
            if not unit or unit.group(2).lower() != "ff":
                raise ReadError(f"Liberty {path} gives no capacitive_load_unit in fF")
            scale = float(unit.group(1))
            body = text[match.end():group_end(text, match.end(), path, cell)]
            pins = {}
            position = 0
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                if pin.start() < position:
                    continue
                position = group_end(body, pin.end(), path, f"{cell}/{pin.group(1)}")
                values = {}
                for name, value in LIBERTY_VALUE.findall(top_level(body[pin.end():position - 1])):
                    values.setdefault(name, value)
                if values.get("direction") != "input":
                    continue
                caps = [float(values[name]) * scale for name in ("capacitance", "rise_capacitance", "fall_capacitance")
                        if name in values]
                if not caps:
                    raise ReadError(f"Liberty {path}: input {cell}/{pin.group(1)} has no capacitance")
                pins[pin.group(1)] = max(caps)
            found[cell] = pins
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise ReadError(f"no Liberty file read here defines {', '.join(missing[:3])}")
    return found


# DEF, read as a stream: placed components, and the pins on each net

def unescape(name):
    return name.replace("\\", "")


COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ (?:SOURCE \w+|WEIGHT \d+))*)"
                       r"(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)| \+ (UNPLACED))?"
                       r"((?: \+ (?:SOURCE \w+|WEIGHT \d+|HALO .*?|PROPERTY .*?))*) ;$")


def read_def(path):
    layout = {"scale": None, "die": None, "components": {}, "nets": {}, "ports": {}, "wiring": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    sections = set()
    with handle:
        section = None
        pending = []
        net = None
        net_open = False
        expected = 0
        count = 0
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    layout["scale"] = float(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = re.findall(r"-?\d+", text)
                    if len(values) != 4 or layout["scale"] is None:
                        raise ReadError(f"{path}:{number}: DIEAREA is not a rectangle after UNITS")
                    layout["die"] = tuple(int(value) / layout["scale"] for value in values)
                elif re.match(r"(COMPONENTS|NETS) \d+ ;$", text):
                    section = text.split()[0]
                    if layout["scale"] is None:
                        raise ReadError(f"{path}:{number}: {section} before UNITS")
                    expected = int(text.split()[1])
                    count = 0
                elif text == "END DESIGN":
                    sections.add("END DESIGN")
                continue

            if text == f"END {section}":
                if pending or net_open:
                    raise ReadError(f"{path}:{number}: END {section} inside a statement")
                if count != expected:
                    raise ReadError(f"{path}: {section} declares {expected} but holds {count}")
                sections.add(section)
                section = None
                continue

            if section == "COMPONENTS":
                if not pending and not text.startswith("- "):
                    raise ReadError(f"{path}:{number}: unparsed line in COMPONENTS: {text[:80]}")
                pending.append(text)
                if not text.endswith(";"):
                    continue
                statement = " ".join(pending)
                pending = []
                match = COMPONENT.match(statement)
                if not match:
                    raise ReadError(f"{path}:{number}: unparsed component: {statement[:100]}")
                name, master = unescape(match.group(1)), match.group(2)
                status = match.group(4) or match.group(8)
                at = None
                if match.group(4):
                    at = (int(match.group(5)) / layout["scale"], int(match.group(6)) / layout["scale"],
                          match.group(7))
                layout["components"][name] = (master, status, at)
                count += 1
                continue

            # NETS: the connections come before the first '+', then routing
            # lines up to the ';' that ends the statement
            if not net_open:
                if not text.startswith("- "):
                    raise ReadError(f"{path}:{number}: unparsed line in NETS: {text[:80]}")
                words = text.split()
                net = unescape(words[1])
                layout["nets"][net] = []
                words = words[2:]
                net_open = True
                pending = ["("]
                count += 1
            else:
                words = text.split()
            position = 0
            if pending:
                while position < len(words):
                    word = words[position]
                    if word in ("+", ";"):
                        pending = []
                        break
                    if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                        raise ReadError(f"{path}:{number}: unparsed connection on net {net}: {text[:80]}")
                    owner, pin = unescape(words[position + 1]), unescape(words[position + 2])
                    if owner == "PIN":
                        layout["ports"].setdefault(net, []).append(pin)
                    else:
                        layout["nets"][net].append((owner, pin))
                    position += 4
            # Wiring is kept only for nets of the spare cells, for the tie load
            if not pending and any(owner.startswith("spare_") for owner, _ in layout["nets"][net]):
                layout["wiring"].setdefault(net, []).extend(words[position:])
            if text.endswith(";"):
                if net in layout["wiring"]:
                    layout["wiring"][net] = wire_length(layout["wiring"][net], layout["scale"], f"{path}:{number}", net)
                net_open = False
                pending = []
        if section is not None or pending or net_open:
            raise ReadError(f"{path} ends inside {section or 'a statement'}, the DEF is truncated")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise ReadError(f"{path} has no complete {needed}, the DEF is truncated or incomplete")
    if layout["die"] is None:
        raise ReadError(f"{path} has no DIEAREA")
    return layout


# Routed length of a net's regular wiring, in um. None where the net has
# no wiring statement at all.
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def wire_length(words, scale, where, net):
    length = 0
    routed = False
    wiring = False
    expect_layer = False
    last = None
    virtual = False
    position = 0
    while position < len(words):
        word = words[position]
        if word == ";":
            break
        if word == "+":
            wiring = position + 1 < len(words) and words[position + 1] in WIRING
            if wiring:
                routed = True
                expect_layer = True
                last = None
                position += 1
            position += 1
            continue
        if not wiring:
            position += 1
            continue
        if expect_layer:
            expect_layer = False
            position += 1
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE"):
                position += 1 if words[position] == "TAPER" else 2
            continue
        if word == "NEW":
            expect_layer = True
            last = None
            position += 1
            continue
        if word == "MASK":
            position += 2
            continue
        if word in ("RECT", "VIRTUAL"):
            closing = position + (6 if word == "RECT" else 4)
            if closing >= len(words) or words[position + 1] != "(" or words[closing] != ")":
                raise ReadError(f"{where}: unparsed {word} in the wiring of net {net}")
            virtual = word == "VIRTUAL"
            if not virtual:
                position = closing + 1
                continue
            position += 1
            word = "("
        if word == "(":
            try:
                closing = words.index(")", position)
            except ValueError:
                raise ReadError(f"{where}: unclosed point in the wiring of net {net}")
            values = words[position + 1:closing]
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                raise ReadError(f"{where}: unparsed point in the wiring of net {net}")
            if last is None and "*" in values[:2]:
                raise ReadError(f"{where}: the wiring of net {net} starts with '*'")
            point = tuple(last[i] if values[i] == "*" else int(values[i]) for i in range(2))
            if last is not None and not virtual:
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
            virtual = False
            position = closing + 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w\[\]$.]*", word):
            position += 2 if position + 1 < len(words) and words[position + 1] in ORIENTS else 1
            continue
        raise ReadError(f"{where}: unparsed word '{word}' in the wiring of net {net}")
    return length / scale if routed else None


# Nearest point by Manhattan distance, on a grid of buckets

class Nearest:
    def __init__(self, points, size):
        self.size = size
        self.buckets = collections.defaultdict(list)
        for point in points:
            self.buckets[(int(point[0] // size), int(point[1] // size))].append(point)
        keys = list(self.buckets)
        self.bounds = (min(k[0] for k in keys), min(k[1] for k in keys),
                       max(k[0] for k in keys), max(k[1] for k in keys)) if keys else None

    def find(self, x, y):
        if self.bounds is None:
            return math.inf, None
        column, row = int(x // self.size), int(y // self.size)
        reach = max(abs(column - self.bounds[0]), abs(column - self.bounds[2]),
                    abs(row - self.bounds[1]), abs(row - self.bounds[3]))
        best, found = math.inf, None
        ring = 0
        while ring <= reach:
            for i in range(column - ring, column + ring + 1):
                rows = (row - ring, row + ring) if ring and abs(i - column) != ring else range(row - ring, row + ring + 1)
                for j in rows:
                    for point in self.buckets.get((i, j), ()):
                        distance = abs(point[0] - x) + abs(point[1] - y)
                        if distance < best:
                            best, found = distance, point
            if best <= ring * self.size:
                break
            ring += 1
        return best, found


# The check

class Check:
    def __init__(self, plan, lef, layout, approved, used):
        self.plan = plan
        self.used = used
        self.lef = lef
        self.layout = layout
        self.approved = approved
        self.failures = []
        self.lines = []

    def fail(self, reason, offenders):
        if offenders:
            shown = ", ".join(offenders[:SHOWN]) + (f" and {len(offenders) - SHOWN} more" if len(offenders) > SHOWN else "")
            self.failures.append(f"{reason}: {len(offenders)}, first {shown}")

    def centre(self, name):
        master, _, at = self.layout["components"][name]
        width, height = self.lef[master]["size"]
        if at[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return at[0] + width / 2, at[1] + height / 2

    def connect(self):
        components = self.layout["components"]
        for name, (master, _, _) in components.items():
            if master not in self.lef:
                raise ReadError(f"component {name} has master {master}, which no LEF read here defines")
        self.pins = collections.defaultdict(dict)
        self.driver = {}
        self.loads = collections.Counter()
        for net, connections in self.layout["nets"].items():
            for owner, pin in connections:
                if owner not in components:
                    raise ReadError(f"net {net} connects {owner}, which is not a component")
                direction = self.lef[components[owner][0]]["pins"].get(pin)
                if direction is None:
                    raise ReadError(f"net {net} connects pin {pin} of {owner}, which its LEF does not have")
                self.pins[owner][pin] = net
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net] += 1

    def clock_source(self, net):
        """Port at the root of a clock net, the clock gates passed, and the buffers passed."""
        gated = []
        buffers = 0
        for _ in range(256):
            ports = self.layout["ports"].get(net)
            if ports:
                return ports[0], gated, buffers
            source = self.driver.get(net)
            if source is None:
                return None, gated, buffers
            cell = source[0]
            master = self.layout["components"][cell][0]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[cell].get("A")
                buffers += 1
            elif master.startswith("ICG"):
                gated.append(cell)
                net = self.pins[cell].get("CLK")
            elif CLOCK_MUX.search(cell.replace("\\", "")):
                net = self.pins[cell].get(CLOCK_MUX_INPUT)
            else:
                return f"logic {cell}", gated, buffers
            if net is None:
                return None, gated, buffers
        return None, gated, buffers

    def sort_cells(self):
        """Spares by cluster, the design's standard cells, and its aclk-domain flip-flops."""
        plan = self.plan
        self.spares = {}
        self.clusters = collections.defaultdict(list)
        self.design = []
        self.logic = []
        self.aclk_flops = []
        self.north_clock = []
        unnamed = []
        # The memories' clock buffers and the north inputs' port buffers stand
        # in the strip above the memory row, a fence that holds nothing else.
        # A metal-only change keeps the clock tree, and a port buffer holds no
        # logic to change, so no fix can stand beside them and they are left
        # out of the reach. Any other cell above the row counts as usual.
        tops = [at[1] + self.lef[master]["size"][1] for master, _, at in self.layout["components"].values()
                if at is not None and self.lef[master]["class"] == "BLOCK"]
        row_top = min(tops) if tops else None
        unplaced_design = 0
        self.placed_count = 0
        for name, (master, status, at) in self.layout["components"].items():
            macro = self.lef[master]
            if name.startswith("spare_"):
                match = SPARE_NAME.match(name)
                if not match:
                    unnamed.append(name)
                    continue
                cluster = f"c{match.group(1)}"
                self.placed_count += 1
                record = {"name": name, "cluster": cluster, "kind": match.group(2), "index": int(match.group(3)),
                          "master": master, "status": status, "at": at}
                self.spares[name] = record
                self.clusters[cluster].append(record)
                continue
            if macro["class"].startswith("CORE") and macro["class"] not in ("CORE WELLTAP", "CORE SPACER"):
                self.placed_count += 1
            if macro["class"].startswith("CORE") and macro["class"] != "CORE SPACER" and at is not None:
                try:
                    placed = classify(name, master_kind(master, set()))
                except ClassError:
                    placed = None
                if placed is None or placed[0] not in ("clock", "hold"):
                    unit = re.split(r"[./]", name, maxsplit=1)[0]
                    self.logic.append(self.centre(name) + (bool(plan["unit_pattern"].match(unit)),))
            if macro["class"] != "CORE":
                continue
            if at is None:
                unplaced_design += 1
                continue
            x, y = self.centre(name)
            if row_top is not None and y > row_top:
                try:
                    above = classify(name, master_kind(master, set()))
                except ClassError:
                    above = None
                port_fed = bool(self.layout["ports"].get(self.pins[name].get("A")))
                if (above is not None and above[0] == "clock") or (BUFFER.match(master) and port_fed):
                    self.north_clock.append(name)
                    continue
            self.design.append((x, y, name))
            if SEQUENTIAL.match(master):
                clock_pin = next(iter(macro["clock"]), "CLK")
                net = self.pins[name].get(clock_pin)
                if net is not None and self.clock_source(net)[0] == "aclk":
                    self.aclk_flops.append((x, y, name))
        if unplaced_design:
            raise ReadError(f"{unplaced_design} standard cells of the design are not placed, so no reach can be measured")
        self.fail("spare-named instances whose name is not spare_c<NN>_<kind>_<i>", unnamed)

    def cluster_centres(self):
        self.centres = {}
        for cluster, records in self.clusters.items():
            placed = [self.centre(record["name"]) for record in records if record["at"] is not None]
            if placed:
                self.centres[cluster] = (sum(p[0] for p in placed) / len(placed),
                                         sum(p[1] for p in placed) / len(placed))

    # The flow chose each cluster's kinds from the cells of global placement
    # within the reach less its site margin, taps and buffers included. The
    # check sees the legalized cells, without the clock tree and hold buffers
    # that came later, so a cluster must hold the aclk and extra kinds only
    # where the rule holds with a margin of its own.
    def check_kinds(self, margin, share_margin):
        plan = self.plan
        reach = plan["reach"] - plan["site_margin"]
        self.judged = (reach, reach - margin, 0.5 + share_margin)
        aclk = Nearest(self.aclk_flops, reach)
        lacking = []
        unknown = []
        self.cluster_notes = {}
        for cluster in sorted(self.clusters, key=lambda c: int(c[1:])):
            held = collections.Counter(record["kind"] for record in self.clusters[cluster])
            for record in self.clusters[cluster]:
                if record["kind"] not in plan["masters"]:
                    unknown.append(f"{record['name']} ({record['kind']})")
            centre = self.centres.get(cluster)
            required = collections.Counter({kind: count for kind, (_, count) in plan["base"].items()})
            share = None
            aclk_distance = math.inf
            if centre is not None:
                aclk_distance = aclk.find(*centre)[0]
                if aclk_distance <= reach - margin:
                    required.update({kind: count for kind, (_, count) in plan["aclk"].items()})
                near = [point[2] for point in self.logic
                        if abs(point[0] - centre[0]) + abs(point[1] - centre[1]) <= reach]
                share = sum(near) / len(near) if near else 0.0
                if share > 0.5 + share_margin:
                    required.update({kind: count for kind, (_, count) in plan["extra"].items()})
            for kind, count in required.items():
                if held[kind] < count:
                    lacking.append(f"{cluster} {kind} ({held[kind]} of {count})")
            for kind in plan["tie_kinds"]:
                if held[kind] == 0:
                    lacking.append(f"{cluster} {kind} (0)")
            self.cluster_notes[cluster] = {"share": share, "aclk": aclk_distance, "held": held,
                                           "extra": all(held[k] >= plan["base"].get(k, ("", 0))[1] + n
                                                        for k, (_, n) in plan["extra"].items())}
        self.fail("spare kinds missing from their clusters", lacking)
        self.fail("spares of a kind that the settings do not name", unknown)

    def check_masters(self):
        wrong = []
        for record in self.spares.values():
            want = self.plan["masters"].get(record["kind"])
            if want is not None and record["master"] != want:
                wrong.append(f"{record['name']} is {record['master']}, not {want}")
            elif record["master"] not in self.approved:
                wrong.append(f"{record['name']} ({record['master']}) is off the approved list")
        self.fail("spares off the approved list or of the wrong master", wrong)

    # A spare that the change list names has its inputs and outputs on the
    # fix's nets and its clock pin where the fix left it, so only its master
    # and placement are held. Any other spare must still be as planned, with
    # its inputs on a tie net of its own cluster, low or high.
    def check_pins(self):
        plan = self.plan
        components = self.layout["components"]
        tie_masters = {plan["masters"][kind] for kind in plan["tie_kinds"]}
        untied = []
        loaded = []
        crowded = []
        strays = []
        clocks = []
        self.ties_of = collections.defaultdict(set)
        self.tie_nets = {}
        clock_of = {kind: "clk" for kind in plan["base"]}
        clock_of.update({kind: "aclk" for kind in plan["aclk"]})
        for name, record in self.spares.items():
            macro = self.lef[record["master"]]
            pins = self.pins.get(name, {})
            is_tie = record["kind"] in plan["tie_kinds"]
            for pin, direction in macro["pins"].items():
                if direction == "INOUT":
                    continue
                net = pins.get(pin)
                if direction == "OUTPUT":
                    if is_tie:
                        if net is None:
                            continue
                        self.tie_nets[net] = name
                        if self.loads[net] > plan["tie_pins"]:
                            crowded.append(f"{name} drives {self.loads[net]} pins")
                        if name in self.used:
                            continue
                        for owner, other in self.layout["nets"][net]:
                            if owner == name:
                                continue
                            mate = self.spares.get(owner)
                            if mate is None or mate["cluster"] != record["cluster"]:
                                strays.append(f"{net} reaches {owner}/{other}")
                        continue
                    if name in self.used:
                        continue
                    if net is not None and (len(self.layout["nets"][net]) > 1 or self.layout["ports"].get(net)):
                        loaded.append(f"{name}/{pin} on {net}")
                    continue
                if name in self.used:
                    continue
                if pin in macro["clock"] and SEQUENTIAL.match(record["master"]):
                    clocks.append((name, record, net))
                    continue
                source = self.driver.get(net) if net is not None else None
                tie = self.spares.get(source[0]) if source else None
                if tie is None or tie["kind"] not in plan["tie_kinds"] or tie["cluster"] != record["cluster"] \
                        or components[tie["name"]][0] not in tie_masters:
                    untied.append(f"{name}/{pin} on {net or 'no net'}")
                else:
                    self.ties_of[name].add(net)
        self.fail("spare inputs not on a tie net of their own cluster", untied)
        self.fail(f"spare tie cells driving more than {plan['tie_pins']} pins", crowded)
        self.fail("spare tie nets that reach a cell outside their cluster's spares", strays)
        self.fail("spare outputs with a load", loaded)

        wrong = []
        for name, record, net in clocks:
            want = clock_of.get(record["kind"])
            if net is None:
                wrong.append(f"{name} has no clock net")
                continue
            port, gated, buffers = self.clock_source(net)
            if self.layout["ports"].get(net):
                wrong.append(f"{name} is on the root net {net}")
            elif gated:
                wrong.append(f"{name} is behind the clock gate {gated[0]}")
            elif port != want:
                wrong.append(f"{name} traces to {port or 'no port'}, not {want}")
        self.fail("spare flip-flops not on a leaf of their clock's tree", wrong)

    def check_placement(self):
        die = self.layout["die"]
        wrong = []
        for name, record in self.spares.items():
            if record["at"] is None or record["status"] not in ("FIXED", "FIRM"):
                wrong.append(f"{name} ({record['status'] or 'no status'})")
                continue
            x, y = self.centre(name)
            if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                wrong.append(f"{name} (outside the die)")
        self.fail("spares not placed and held FIRM or FIXED", wrong)

    # Load on each tie net: the input pins from the slow corner's Liberty and
    # the routed wire. The tie cell's own output is not counted.
    def check_tie_load(self, liberty, wire_cap):
        limit = self.plan["tie_load"]
        components = self.layout["components"]
        masters = {components[owner][0] for net, tie in self.tie_nets.items()
                   for owner, _ in self.layout["nets"][net] if owner != tie}
        capacitance = liberty(masters) if masters else {}
        self.tie_loads = []
        unrouted = []
        for net, tie in sorted(self.tie_nets.items()):
            pins = 0.0
            count = 0
            for owner, pin in self.layout["nets"][net]:
                if owner == tie:
                    continue
                master = components[owner][0]
                if pin not in capacitance.get(master, {}):
                    raise ReadError(f"the Liberty gives no input capacitance for {master}/{pin} on tie net {net}")
                pins += capacitance[master][pin]
                count += 1
            length = self.layout["wiring"].get(net)
            if length is None:
                if count:
                    unrouted.append(net)
                length = 0.0
            self.tie_loads.append((pins + length * wire_cap, net, count, pins, length))
        if unrouted:
            raise ReadError(f"{len(unrouted)} tie nets with loads have no routing in the DEF, such as {unrouted[0]}, "
                            f"so their wire load cannot be measured")
        over = [f"{net} {total:.2f} fF ({count} pins {pins:.2f} fF, {length:.1f} um)"
                for total, net, count, pins, length in sorted(self.tie_loads, reverse=True) if total > limit]
        self.fail(f"spare tie nets loaded over {limit:g} fF", over)

    def check_reach(self):
        plan = self.plan
        self.reach = []
        kinds = [(kind, self.design, "standard cells") for kind in plan["base"]]
        kinds += [(kind, self.aclk_flops, "aclk flip-flops") for kind in plan["aclk"]]
        too_far = []
        for kind, cells, label in kinds:
            points = [self.centre(r["name"]) + (r["cluster"],) for r in self.spares.values()
                      if r["kind"] == kind and r["at"] is not None]
            nearest = Nearest(points, plan["reach"])
            worst = (-1.0, None, None)
            for x, y, name in cells:
                distance, point = nearest.find(x, y)
                if distance > worst[0]:
                    worst = (distance, (x, y, name), point)
            holders = len({point[2] for point in points})
            self.reach.append((kind, label, len(cells), holders, worst))
            if cells and worst[0] > plan["reach"]:
                if worst[2] is None:
                    too_far.append(f"{kind} (no cluster holds one)")
                else:
                    too_far.append(f"{kind} {worst[0]:.1f} um from {worst[1][2]}")
        self.fail(f"kinds with a cell farther than {plan['reach']:g} um from the nearest cluster holding them",
                  too_far)

    def run(self, margin, share_margin, liberty, wire_cap):
        self.connect()
        self.sort_cells()
        self.cluster_centres()
        if not self.spares:
            self.failures.append("the layout holds no spare cells")
        self.check_kinds(margin, share_margin)
        self.check_masters()
        self.check_pins()
        self.check_placement()
        self.check_tie_load(liberty, wire_cap)
        self.check_reach()

    def report(self, def_path):
        plan = self.plan
        out = [f"Spare cells of {def_path}", ""]
        ties = [r for r in self.spares.values() if r["kind"] in plan["tie_kinds"]]
        gates = len(self.spares) - len(ties)
        out.append(f"clusters             {len(self.clusters):>7}")
        out.append(f"spare gates and flops{gates:>7}")
        out.append(f"tie cells, low and high{len(ties):>5}")
        out.append(f"used by a change     {len(self.used):>7}" + (f"   {', '.join(sorted(self.used)[:SHOWN])}"
                                                                 + (" and more" if len(self.used) > SHOWN else "")
                                                                 if self.used else ""))
        out.append(f"total                {len(self.spares):>7}   "
                   f"{100.0 * len(self.spares) / max(self.placed_count, 1):.2f}% of "
                   f"{self.placed_count:,} standard cells (taps, fill and decap left out)")
        out.append(f"aclk flip-flops      {len(self.aclk_flops):>7}")
        out.append(f"clock and port buffers above the memory row, left out of the reach {len(self.north_clock):>3}")
        out.append("")
        out.append(f"{'kind':<10} {'master':<22} {'spares':>6} {'clusters':>8}")
        by_kind = collections.Counter(r["kind"] for r in self.spares.values())
        holders = collections.defaultdict(set)
        for r in self.spares.values():
            holders[r["kind"]].add(r["cluster"])
        for kind in list(plan["masters"]) + sorted(set(by_kind) - set(plan["masters"])):
            out.append(f"{kind:<10} {plan['masters'].get(kind, '?'):<22} {by_kind[kind]:>6} {len(holders[kind]):>8}")
        out.append("")
        out.append(f"Largest distance to the nearest cluster holding each kind (reach {plan['reach']:g} um)")
        for kind, label, cells, count, (distance, cell, point) in self.reach:
            if cell is None:
                out.append(f"  {kind:<10} no {label}")
            elif point is None:
                out.append(f"  {kind:<10} no cluster holds one, {cells:,} {label}")
            else:
                out.append(f"  {kind:<10} {distance:6.2f} um over {cells:,} {label}, at {cell[2]} "
                           f"({cell[0]:.2f}, {cell[1]:.2f}) from {point[2]}")
        out.append("")
        if self.tie_loads:
            total, net, count, pins, length = max(self.tie_loads)
            out.append(f"Largest tie load {total:.2f} fF (limit {plan['tie_load']:g} fF) on {net}: {count} pins "
                       f"{pins:.2f} fF and {length:.1f} um of wire, over {len(self.tie_loads)} tie nets")
        else:
            out.append("No tie net has a load")
        out.append("")
        out.append(f"Clusters, each judged on the cells within {self.judged[0]:g} um of its centre: it must hold the "
                   f"aclk kinds where an aclk flip-flop lies within {self.judged[1]:g} um, and the extra kinds where "
                   f"cells of {' and '.join(plan['extra_units'])} are more than {100 * self.judged[2]:g}% of the cells")
        out.append(f"{'cluster':<8} {'x_um':>8} {'y_um':>8} {'spares':>6} {'extra':>5} {'aclk':>4} "
                   f"{'lane/gather share':>17} {'nearest aclk flop_um':>20}")
        for cluster in sorted(self.clusters, key=lambda c: int(c[1:])):
            centre = self.centres.get(cluster, (math.nan, math.nan))
            note = self.cluster_notes[cluster]
            share = "-" if note["share"] is None else f"{note['share']:.2f}"
            aclk = "-" if math.isinf(note["aclk"]) else f"{note['aclk']:.1f}"
            has_aclk = "yes" if all(note["held"][k] >= n for k, (_, n) in plan["aclk"].items()) else "no"
            out.append(f"{cluster:<8} {centre[0]:8.2f} {centre[1]:8.2f} {len(self.clusters[cluster]):>6} "
                       f"{'yes' if note['extra'] else 'no':>5} {has_aclk:>4} {share:>17} {aclk:>20}")
        out.append("")
        for failure in self.failures:
            out.append(f"FAIL: {failure}")
        if not self.failures:
            out.append(f"PASS: {len(self.spares)} spares in {len(self.clusters)} clusters, every kind within "
                       f"{plan['reach']:g} um, inputs tied, outputs open, flip-flops on clock-tree leaves, "
                       f"tie loads within {plan['tie_load']:g} fF"
                       + (f", {len(self.used)} used by a change" if self.used else ""))
        return "\n".join(out) + "\n"

    def write_map(self, path, def_path, verdict):
        plan = self.plan
        lines = [f"# Spare cells of {def_path}, written by scripts/spare_check.py",
                 f"# check: {verdict}",
                 "# x_um and y_um are the placement origin of each instance as the DEF gives it;"
                 " a spare that a change has taken reads used in place of its tie net",
                 f"{'cluster':<8} {'kind':<9} {'instance':<24} {'master':<22} {'x_um':>9} {'y_um':>9} tie_net"]
        order = sorted(self.spares.values(), key=lambda r: (int(r["cluster"][1:]), r["kind"] not in plan["tie_kinds"],
                                                             r["kind"], r["index"]))
        for r in order:
            x, y = (f"{r['at'][0]:.3f}", f"{r['at'][1]:.3f}") if r["at"] else ("-", "-")
            if r["kind"] in plan["tie_kinds"]:
                outputs = [pin for pin, way in self.lef[r["master"]]["pins"].items() if way == "OUTPUT"]
                tie = next((self.pins[r["name"]][pin] for pin in outputs if pin in self.pins.get(r["name"], {})), "-")
            else:
                tie = ",".join(sorted(self.ties_of.get(r["name"], ()))) or "-"
            if r["name"] in self.used:
                tie = "used"
            lines.append(f"{r['cluster']:<8} {r['kind']:<9} {r['name']:<24} {r['master']:<22} {x:>9} {y:>9} {tie}")
        lines.append("")
        lines.append("# Clusters: centre of their spares, and the kinds they hold")
        lines.append(f"{'cluster':<8} {'x_um':>9} {'y_um':>9} {'spares':>6} held")
        for cluster in sorted(self.clusters, key=lambda c: int(c[1:])):
            centre = self.centres.get(cluster)
            held = collections.Counter(r["kind"] for r in self.clusters[cluster])
            kinds = " ".join(f"{kind}:{held[kind]}" for kind in plan["masters"] if held[kind])
            x, y = (f"{centre[0]:.3f}", f"{centre[1]:.3f}") if centre else ("-", "-")
            lines.append(f"{cluster:<8} {x:>9} {y:>9} {len(self.clusters[cluster]):>6} {kinds}")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def read_approved(path):
    try:
        with open(path) as handle:
            cells = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        raise ReadError(f"cannot read the approved list {path}: {error.strerror}")
    if not cells:
        raise ReadError(f"the approved list {path} is empty")
    return cells


def read_used(path, components):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise ReadError(f"cannot read the list of used spares {path}: {error.strerror}")
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1:
            raise ReadError(f"{path}:{number}: expected one instance name, found {len(words)} words")
        name = unescape(words[0])
        if name not in components:
            raise ReadError(f"{path}:{number}: {name} is not an instance of the layout")
        if not SPARE_NAME.match(name):
            raise ReadError(f"{path}:{number}: {name} is not a spare cell")
        used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--settings", nargs="+", required=True,
                        help="the flow's settings, with the spare group, then the block's")
    parser.add_argument("--approved", required=True, help="the approved cell list, one cell a line")
    parser.add_argument("--margin", type=float, default=2.0,
                        help="um taken off the reach when judging whether a cluster must hold the aclk kinds")
    parser.add_argument("--share-margin", type=float, default=0.1,
                        help="share above one half at which a cluster must hold the extra kinds")
    parser.add_argument("--used", help="spares that a change has taken, one instance a line")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"),
                        help="folder of the kit's NLDM Liberty files, read at the slow corner")
    parser.add_argument("--wire-cap", type=float, default=0.173, help="signal wire capacitance, fF/um")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--map", help="write the map of spares here")
    args = parser.parse_args()

    try:
        plan = read_plan(args.settings)
        approved = read_approved(args.approved)
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
        used = read_used(args.used, layout["components"]) if args.used else set()
        check = Check(plan, lef, layout, approved, used)
        check.run(args.margin, args.share_margin,
                  lambda masters: read_pin_capacitance(liberty_files(args.liberty_dir, "SS", masters), masters),
                  args.wire_cap)
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    text = check.report(args.def_file)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.map:
        check.write_map(args.map, args.def_file, text.rstrip("\n").splitlines()[-1] if not check.failures
                        else f"FAIL, {len(check.failures)} reasons, first: {check.failures[0]}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
