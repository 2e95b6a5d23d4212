#!/usr/bin/env python3
"""Register census of a flat gate-level netlist: flip-flops, hold multiplexers, clock gates and QN inverters by unit."""

import argparse
import collections
import gzip
import json
import re
import sys


class CensusError(Exception):
    pass


# Liberty

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TOKEN = re.compile(
    r"(?P<group>[A-Za-z_]\w*)\s*\(\s*(?P<args>[^(){};]*?)\s*\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>\"[^\"]*\"|[^;{}\"\n]*?)\s*;"
)
LIBERTY_CELL = re.compile(r"^[ \t]*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", re.M)
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")


class LibraryCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.directions = {}
        self.functions = {}
        self.state_vars = None
        self.next_state = None
        self.clocked_on = None
        self.latch = False
        self.gating = False
        self.kind = None
        self.data_pin = None
        self.clock_pin = None
        self.input_pin = None


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", errors="replace") as handle:
                return handle.read()
        with open(path, errors="replace") as handle:
            return handle.read()
    except (OSError, EOFError) as error:
        raise CensusError(f"cannot read {path}: {error}")


def read_liberty(path, cells, wanted):
    text = LIBERTY_COMMENT.sub(" ", read_text(path))
    if text.count("{") != text.count("}"):
        raise CensusError(f"{path}: unbalanced braces, the file is truncated or damaged")
    if not re.match(r"\s*library\s*\(", text):
        raise CensusError(f"{path}: does not start with a library group")
    starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)]

    # Only the cells that the netlist uses are read, because the timing tables make up most of the text.
    for number, (start, name) in enumerate(starts):
        if name not in wanted or name in cells:
            continue
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        cell = read_cell(path, text[start:end], name)
        cells[name] = cell


def read_cell(path, text, name):
    cell = LibraryCell(name, path)
    stack = ["library"]
    pins = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            group = match.group("group")
            args = [arg.strip().strip('"') for arg in match.group("args").split(",")]
            stack.append(group)
            if group in ("pin", "bus") and len(stack) == 3:
                pins = [arg for arg in args if arg]
                for pin in pins:
                    cell.directions.setdefault(pin, None)
            elif group == "ff" and len(stack) == 3:
                cell.state_vars = args
            elif group == "latch" and len(stack) == 3:
                cell.latch = True
        elif match.group("close"):
            if not stack:
                raise CensusError(f"{path}: cell {name} closes more groups than it opens")
            group = stack.pop()
            if group in ("pin", "bus") and len(stack) == 2:
                pins = []
        else:
            key = match.group("key")
            value = match.group("value").strip().strip('"').strip()
            depth = len(stack)
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell.gating = True
            elif depth == 3 and stack[-1] in ("pin", "bus"):
                if key == "direction":
                    for pin in pins:
                        cell.directions[pin] = value
                elif key == "function":
                    for pin in pins:
                        cell.functions[pin] = value
            elif depth == 3 and stack[-1] == "ff":
                if key == "next_state":
                    cell.next_state = value
                elif key == "clocked_on":
                    cell.clocked_on = value
    if stack not in (["library"], []):
        raise CensusError(f"{path}: cell {name} ends inside group {stack[-1]}")
    return cell


def bare(function):
    function = function.replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    return function


def classify(cell, physical):
    if any(cell.name.startswith(prefix) for prefix in physical):
        cell.kind = "physical"
        return
    inputs = [pin for pin, way in cell.directions.items() if way == "input"]
    outputs = [pin for pin, way in cell.directions.items() if way == "output"]
    if cell.gating:
        cell.kind = "gate"
        clocks = [pin for pin in inputs if pin.upper() in ("CLK", "CK", "GCK")]
        if len(clocks) != 1 or len(outputs) != 1:
            raise CensusError(f"clock gate {cell.name}: cannot tell its clock input and gated output")
        cell.clock_pin = clocks[0]
        return
    if cell.state_vars is not None:
        cell.kind = "flop"
        variables = set(IDENTIFIER.findall(cell.next_state or ""))
        clocks = set(IDENTIFIER.findall(cell.clocked_on or ""))
        if len(clocks) != 1:
            raise CensusError(f"flip-flop {cell.name}: clocked_on '{cell.clocked_on}' names no single clock pin")
        cell.clock_pin = clocks.pop()
        if len(variables) == 1:
            cell.data_pin = variables.pop()
        elif "D" in variables:
            cell.data_pin = "D"
        else:
            raise CensusError(f"flip-flop {cell.name}: cannot tell the data pin of next_state '{cell.next_state}'")
        return
    if cell.latch:
        cell.kind = "latch"
        return
    if not outputs:
        cell.kind = "physical"
        return
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
        function = bare(cell.functions[outputs[0]])
        cell.input_pin = inputs[0]
        if function == inputs[0]:
            cell.kind = "buffer"
            return
        if function in ("!" + inputs[0], inputs[0] + "'"):
            cell.kind = "inverter"
            return
    if not any(pin in cell.functions for pin in outputs):
        cell.kind = "macro"
        return
    cell.kind = "logic"


# Netlist

VERILOG_COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Netlist:
    def __init__(self):
        self.top = None
        self.ranges = {}
        self.ports = {}
        self.instances = []
        self.aliases = []


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.items = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(text)]
        self.index = 0

    def line(self, index=None):
        if index is None:
            index = self.index
        index = min(index, len(self.items) - 1)
        return self.text.count("\n", 0, self.items[index][1]) + 1 if self.items else 1

    def peek(self):
        if self.index >= len(self.items):
            raise CensusError(f"{self.path}: ends in the middle of a statement, the netlist is truncated")
        return self.items[self.index][0]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise CensusError(f"{self.path}:{self.line()}: expected '{expected}', found '{token}'")
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.items)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def is_name(token):
    return token.startswith("\\") or re.match(r"[A-Za-z_]", token) is not None


def constant_bits(token):
    match = CONSTANT.fullmatch(token)
    if not match:
        return [("1" if int(token) & (1 << bit) else "0") for bit in reversed(range(32))]
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    bits_per = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
    if bits_per == 0:
        value = format(int(digits), "b")
    else:
        value = "".join(c * bits_per if c in "xz?" else format(int(c, 16), "b").zfill(bits_per) for c in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, value[0] if value[0] in "xz?" else "0")[-width:]
    return ["x" if c in "xz?" else c for c in value]


def expand(tokens, netlist):
    token = tokens.take()
    if token == "{":
        bits = []
        while True:
            if tokens.peek() == "}":
                tokens.take()
                return bits
            following = tokens.items[tokens.index + 1][0] if tokens.index + 1 < len(tokens.items) else None
            if re.fullmatch(r"\d+", tokens.peek()) and following == "{":
                count = int(tokens.take())
                tokens.take("{")
                inner = []
                while tokens.peek() != "}":
                    inner += expand(tokens, netlist)
                    if tokens.peek() == ",":
                        tokens.take()
                tokens.take("}")
                bits += inner * count
            else:
                bits += expand(tokens, netlist)
            if tokens.peek() == ",":
                tokens.take()
    if token[0].isdigit() or token.startswith("'"):
        return [f"<{bit}>" for bit in constant_bits(token)]
    if not is_name(token):
        raise CensusError(f"{tokens.path}:{tokens.line(tokens.index - 1)}: unexpected '{token}' in a connection")
    name = name_of(token)
    if tokens.peek() == "[":
        tokens.take()
        high = int(tokens.take())
        low = high
        if tokens.peek() == ":":
            tokens.take()
            low = int(tokens.take())
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in netlist.ranges and netlist.ranges[name] is not None:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = read_text(path)
    text = VERILOG_COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)
    tokens = Tokens(path, text)
    netlist = Netlist()
    if tokens.done():
        raise CensusError(f"{path}: empty netlist")
    ended = False
    while not tokens.done():
        token = tokens.peek()
        start = tokens.index
        if token == "module":
            if netlist.top is not None:
                raise CensusError(f"{path}:{tokens.line()}: a second module, the netlist is not flat")
            tokens.take()
            netlist.top = name_of(tokens.take())
            if tokens.peek() == "(":
                tokens.take()
                while tokens.peek() != ")":
                    port = tokens.take()
                    if not is_name(port) or port in DECLARATIONS:
                        raise CensusError(f"{path}:{tokens.line(tokens.index - 1)}: unparsed module header")
                    if tokens.peek() == ",":
                        tokens.take()
                tokens.take(")")
            tokens.take(";")
        elif token == "endmodule":
            tokens.take()
            ended = True
            if not tokens.done():
                raise CensusError(f"{path}:{tokens.line()}: text after endmodule")
        elif netlist.top is None:
            raise CensusError(f"{path}:{tokens.line()}: unparsed statement before the module")
        elif token in DECLARATIONS:
            way = tokens.take()
            span = None
            if tokens.peek() == "[":
                tokens.take()
                high = int(tokens.take())
                tokens.take(":")
                low = int(tokens.take())
                tokens.take("]")
                span = (high, low)
            while True:
                name = tokens.take()
                if not is_name(name):
                    raise CensusError(f"{path}:{tokens.line(tokens.index - 1)}: unparsed declaration")
                name = name_of(name)
                if name not in netlist.ranges or span is not None:
                    netlist.ranges[name] = span
                if way in ("input", "output", "inout"):
                    netlist.ports[name] = way
                if tokens.peek() == ";":
                    tokens.take()
                    break
                tokens.take(",")
        elif token == "assign":
            tokens.take()
            left = expand(tokens, netlist)
            tokens.take("=")
            right = expand(tokens, netlist)
            tokens.take(";")
            if len(left) != len(right):
                raise CensusError(f"{path}:{tokens.line(start)}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases += list(zip(left, right))
        elif is_name(token):
            cell = name_of(tokens.take())
            if tokens.peek() == "#":
                raise CensusError(f"{path}:{tokens.line()}: parameters on instance of {cell}, not a gate netlist")
            instance = name_of(tokens.take())
            if not is_name(tokens.items[tokens.index - 1][0]):
                raise CensusError(f"{path}:{tokens.line(start)}: unparsed statement starting '{token}'")
            tokens.take("(")
            connections = []
            while tokens.peek() != ")":
                if tokens.peek() != ".":
                    raise CensusError(f"{path}:{tokens.line()}: connection by order on {instance}")
                tokens.take(".")
                pin = name_of(tokens.take())
                tokens.take("(")
                bits = [] if tokens.peek() == ")" else expand(tokens, netlist)
                tokens.take(")")
                connections.append((pin, bits))
                if tokens.peek() == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            netlist.instances.append((instance, cell, connections))
        else:
            raise CensusError(f"{path}:{tokens.line()}: unparsed statement starting '{token}'")
    if netlist.top is None:
        raise CensusError(f"{path}: no module")
    if not ended:
        raise CensusError(f"{path}: no endmodule, the netlist is truncated")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(net, net) != root:
                parent[net], net = root, parent[net]
            return root

        for left, right in netlist.aliases:
            a, b = find(left), find(right)
            if a != b:
                # Constants and ports win, so that an alias never hides where a net comes from.
                if b.startswith("<") or b in netlist.ports:
                    parent[a] = b
                else:
                    parent[b] = a
        self.net = find

        missing = sorted({cell for _, cell, _ in netlist.instances if cell not in cells})
        if missing:
            shown = ", ".join(missing[:5]) + (" .." if len(missing) > 5 else "")
            raise CensusError(f"{len(missing)} cells are in no Liberty file: {shown}")

        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pins = []
        for name, way in netlist.ports.items():
            for bit in self.port_bits(name):
                if way == "input":
                    self.set_driver(find(bit), ("port", name))
                elif way == "output":
                    self.loads[find(bit)].append(("port", name))
                else:
                    raise CensusError(f"inout port {name} cannot be accounted for")
        for index, (name, cell_name, connections) in enumerate(netlist.instances):
            cell = cells[cell_name]
            pins = {}
            for pin, bits in connections:
                way = cell.directions.get(pin)
                if way is None:
                    raise CensusError(f"pin {pin} of {cell_name} ({name}) has no direction in the Liberty files")
                for offset, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - offset}]"
                    net = find(bit)
                    if way == "output":
                        if not net.startswith("<"):
                            self.set_driver(net, (index, label))
                    elif way == "input":
                        self.loads[net].append((index, label))
                    else:
                        raise CensusError(f"pin {pin} of {cell_name} ({name}) has direction {way}")
                    pins[label] = net
            self.pins.append(pins)

    def port_bits(self, name):
        span = self.netlist.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def set_driver(self, net, source):
        if net in self.driver:
            raise CensusError(f"net {net} has two drivers")
        self.driver[net] = source

    def kind(self, index):
        return self.cells[self.netlist.instances[index][1]].kind

    def cell(self, index):
        return self.cells[self.netlist.instances[index][1]]

    def outputs(self, index):
        cell = self.cell(index)
        return [net for pin, net in self.pins[index].items() if cell.directions.get(pin.split("[")[0]) == "output"]

    def through_buffers(self, net):
        nets = [net]
        for current in nets:
            for load, _ in self.loads.get(current, []):
                if load != "port" and self.kind(load) == "buffer":
                    nets += [out for out in self.outputs(load) if out not in nets]
        return nets


# Units
# Spare cells stand outside every unit, in a row of their own.

SPARE_PREFIX = "spare_"

# The aclk domain's clock multiplexer, traced through its functional input
CLOCK_MUX = re.compile(r"u_aclk_mux[./]u_mux$")
CLOCK_MUX_INPUT = "A1"


def unit_of(instance):
    if instance.startswith(SPARE_PREFIX):
        return "spares", "spares"
    parts = re.split(r"\.(?![^\[]*\])", instance)
    if len(parts) == 1:
        return "(top)", "(top)"
    first = parts[0]
    rest = parts[1:]
    if first.startswith("g_") and len(rest) > 1:
        first = f"{first}.{rest[0]}"
        rest = rest[1:]
    if len(rest) > 1 and rest[0].startswith(("u_", "g_")):
        scope = re.sub(r"\[\d+\]$", "", rest[0])
        return first, f"{first}.{scope}"
    return first, first


# Census

FIELDS = ("cells", "flops", "hold", "gated", "qn_inverters", "qn_private")


def census(design, kit_suffix):
    netlist = design.netlist
    totals = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_subunit = collections.defaultdict(collections.Counter)
    hold_cells = collections.Counter()
    kinds = collections.Counter()
    gates = {}
    roots = collections.defaultdict(collections.Counter)
    logic_clocks = collections.Counter()
    spare_clocks = collections.Counter()
    qn_flops = 0
    rows = []

    def count(instance, field, amount=1):
        unit, subunit = unit_of(instance)
        totals[f"spare_{field}" if unit == "spares" else field] += amount
        by_unit[unit][field] += amount
        by_subunit[subunit][field] += amount

    def family(cell_name):
        return re.sub(kit_suffix, "", cell_name) if kit_suffix else cell_name

    def clock_source(net, where):
        seen = set()
        while True:
            if net in seen:
                raise CensusError(f"clock of {where} runs in a loop of buffers")
            seen.add(net)
            source = design.driver.get(net)
            if source is None:
                if net.startswith("<"):
                    return ("constant", net)
                raise CensusError(f"clock net {net} of {where} has no driver")
            if source[0] == "port":
                return ("root", source[1])
            index = source[0]
            kind = design.kind(index)
            if kind in ("buffer", "inverter"):
                net = design.pins[index][design.cell(index).input_pin]
                continue
            if kind == "gate":
                return ("gate", index)
            if CLOCK_MUX.search(netlist.instances[index][0].replace("\\", "")):
                net = design.pins[index][CLOCK_MUX_INPUT]
                continue
            return ("logic", netlist.instances[index][1])

    for index, (name, cell_name, _) in enumerate(netlist.instances):
        kind = design.kind(index)
        kinds[kind] += 1
        if kind != "physical":
            count(name, "cells")
        if kind == "gate" and not name.startswith(SPARE_PREFIX):
            cell = design.cell(index)
            gates[index] = {"clock": clock_source(design.pins[index][cell.clock_pin], name), "flops": collections.Counter()}

    for index, (name, cell_name, _) in enumerate(netlist.instances):
        cell = design.cell(index)
        if cell.kind != "flop":
            continue
        count(name, "flops")
        pins = design.pins[index]
        if cell.data_pin not in pins:
            raise CensusError(f"flip-flop {name} has no {cell.data_pin} connection")
        if cell.clock_pin not in pins:
            raise CensusError(f"flip-flop {name} has no {cell.clock_pin} connection")

        # Clock
        source = clock_source(pins[cell.clock_pin], name)
        unit, subunit = unit_of(name)

        # Spare flip-flops hold nothing, so they stay out of the hold and gate counts
        if unit == "spares":
            clock = source[1] if source[0] != "gate" else netlist.instances[source[1]][0]
            spare_clocks[f"{source[0]} {clock}"] += 1
            rows.append((name, unit, clock, "-", 0, 0))
            continue

        if source[0] == "gate":
            gates[source[1]]["flops"][subunit] += 1
            count(name, "gated")
        elif source[0] == "root":
            roots[source[1]][subunit] += 1
        else:
            logic_clocks[f"{source[0]} {source[1]}"] += 1

        # Hold multiplexer
        state_nets = [net for net in design.outputs(index)]
        same = set()
        for net in state_nets:
            same.update(design.through_buffers(net))
        inverted = set()
        private = []
        for net in list(same):
            for load, pin in design.loads.get(net, []):
                if load != "port" and design.kind(load) == "inverter":
                    out = design.outputs(load)
                    inverted.update(n for o in out for n in design.through_buffers(o))
                    if net in state_nets:
                        private.append(load)
        data = design.driver.get(pins[cell.data_pin])
        while data is not None and data[0] != "port" and design.kind(data[0]) == "buffer":
            data = design.driver.get(design.pins[data[0]][design.cell(data[0]).input_pin])
        if data is None and not pins[cell.data_pin].startswith("<"):
            raise CensusError(f"flip-flop {name}: data net {pins[cell.data_pin]} has no driver")
        mux = None
        if data is not None and data[0] != "port":
            inputs = [net for pin, net in design.pins[data[0]].items()
                      if design.cell(data[0]).directions.get(pin.split("[")[0]) == "input"]
            if any(net in same or net in inverted for net in inputs):
                mux = data[0]
                count(name, "hold")
                hold_cells[family(netlist.instances[mux][1])] += 1

        # QN inverters
        if private:
            qn_flops += 1
        only_mux = 0
        for inverter in private:
            count(netlist.instances[inverter][0], "qn_inverters")
            readers = [load for out in design.outputs(inverter) for load in design.loads.get(out, [])]
            if mux is not None and readers and all(reader[0] == mux for reader in readers):
                count(netlist.instances[inverter][0], "qn_private")
                only_mux += 1

        clock = source[1] if source[0] != "gate" else netlist.instances[source[1]][0]
        hold = netlist.instances[mux][1] if mux is not None else "-"
        rows.append((name, unit, clock, hold, len(private), only_mux))

    families = collections.Counter(family(cell_name) for _, cell_name, _ in netlist.instances)
    return {
        "netlist_top": netlist.top,
        "totals": dict(totals),
        "instances": len(netlist.instances),
        "kinds": dict(kinds),
        "flops_with_qn_inverter": qn_flops,
        "hold_cells": dict(hold_cells.most_common()),
        "families": dict(families.most_common()),
        "units": {unit: dict(values) for unit, values in sorted(by_unit.items())},
        "subunits": {unit: dict(values) for unit, values in sorted(by_subunit.items())},
        "gates": [
            {
                "instance": netlist.instances[index][0],
                "cell": netlist.instances[index][1],
                "clock": f"{info['clock'][0]} {info['clock'][1] if info['clock'][0] != 'gate' else netlist.instances[info['clock'][1]][0]}",
                "flops": sum(info["flops"].values()),
                "units": dict(info["flops"].most_common()),
            }
            for index, info in sorted(gates.items(), key=lambda item: netlist.instances[item[0]][0])
        ],
        "ungated": {clock: {"flops": sum(units.values()), "units": dict(units.most_common())}
                    for clock, units in sorted(roots.items())},
        "other_clocks": dict(logic_clocks),
        "spares": {"cells": totals.get("spare_cells", 0), "flops": totals.get("spare_flops", 0),
                   "clocks": dict(sorted(spare_clocks.items()))},
    }, rows


# Report

def report(summary, netlist_path):
    lines = [f"Register census of {netlist_path} (top {summary['netlist_top']})", ""]
    totals = summary["totals"]
    kinds = summary["kinds"]
    lines += [
        f"instances            {summary['instances']:>8}",
        f"cells                {totals.get('cells', 0):>8}   (physical-only cells left out: {kinds.get('physical', 0)})",
        f"macros               {kinds.get('macro', 0):>8}",
        f"flip-flops           {totals.get('flops', 0):>8}",
        f"spare cells          {summary['spares']['cells']:>8}   (counted apart from the lines above and below)",
        f"spare flip-flops     {summary['spares']['flops']:>8}",
        f"with hold mux        {totals.get('hold', 0):>8}",
        f"behind clock gates   {totals.get('gated', 0):>8}",
        f"with a QN inverter   {summary['flops_with_qn_inverter']:>8}",
        f"QN inverters         {totals.get('qn_inverters', 0):>8}",
        f"only feed own mux    {totals.get('qn_private', 0):>8}",
        "",
    ]

    header = f"{'unit':<40} {'cells':>7} {'flops':>7} {'hold':>7} {'gated':>7} {'QN inv':>7} {'private':>7}"
    lines += ["By unit", header]
    for unit, values in summary["units"].items():
        lines.append(f"{unit:<40} " + " ".join(f"{values.get(field, 0):>7}" for field in FIELDS))
    lines += ["", "By sub-unit", header]
    for unit, values in summary["subunits"].items():
        lines.append(f"{unit:<40} " + " ".join(f"{values.get(field, 0):>7}" for field in FIELDS))

    lines += ["", "Hold multiplexers by cell"]
    for cell, number in summary["hold_cells"].items():
        lines.append(f"  {cell:<30} {number:>7}")

    lines += ["", "Clock gates"]
    for gate in summary["gates"]:
        lines.append(f"  {gate['instance']} ({gate['cell']}, from {gate['clock']}): {gate['flops']} flip-flops")
        for unit, number in gate["units"].items():
            lines.append(f"      {unit:<36} {number:>7}")
    lines += ["", "Flip-flops on root clocks with no gate"]
    for clock, info in summary["ungated"].items():
        lines.append(f"  {clock}: {info['flops']} flip-flops")
        for unit, number in info["units"].items():
            lines.append(f"      {unit:<36} {number:>7}")
    if summary["spares"]["flops"]:
        lines += ["", "Spare flip-flops by clock source"]
        for source, number in summary["spares"]["clocks"].items():
            lines.append(f"  {source}: {number}")
    if summary["other_clocks"]:
        lines += ["", "Flip-flops clocked from logic or constants"]
        for source, number in summary["other_clocks"].items():
            lines.append(f"  {source}: {number}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files, plain or .gz")
    parser.add_argument("--physical", nargs="*", default=["TAPCELL", "FILLER", "DECAP"],
                        help="name prefixes of cells without logic (taps, fillers)")
    parser.add_argument("--kit-suffix", default=r"_ASAP7_75t_[A-Z]+$",
                        help="pattern cut from cell names to group them across threshold voltages")
    parser.add_argument("--report", help="text report (default: standard output)")
    parser.add_argument("--json", help="machine-readable summary")
    parser.add_argument("--flops", help="one line a flip-flop: unit, clock, hold multiplexer and QN inverters (TSV)")
    parser.add_argument("--max-hold", type=int, help="fail above this many flip-flops with a hold multiplexer")
    parser.add_argument("--min-gate-flops", type=int, help="fail on a clock gate with fewer flip-flops behind it")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        used = {cell for _, cell, _ in netlist.instances}
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells, used)
        for name in used & cells.keys():
            classify(cells[name], args.physical)
        for name in used - cells.keys():
            if any(name.startswith(prefix) for prefix in args.physical):
                cells[name] = LibraryCell(name, "(physical)")
                cells[name].kind = "physical"
        for name in sorted(used & cells.keys()):
            unknown = [pin for pin, way in cells[name].directions.items() if way is None]
            if unknown and cells[name].kind != "physical":
                raise CensusError(f"cell {name}: pins {', '.join(unknown)} have no direction")
        design = Design(netlist, cells)
        summary, rows = census(design, args.kit_suffix)
    except CensusError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 2

    text = report(summary, args.netlist)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if args.flops:
        with open(args.flops, "w") as handle:
            handle.write("flop\tunit\tclock\thold_mux\tqn_inverters\tonly_to_mux\n")
            for row in rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")

    failures = []
    if args.max_hold is not None and summary["totals"]["hold"] > args.max_hold:
        failures.append(f"{summary['totals']['hold']} flip-flops hold through a multiplexer, more than {args.max_hold}")
    if args.min_gate_flops is not None:
        for gate in summary["gates"]:
            if gate["flops"] < args.min_gate_flops:
                failures.append(f"clock gate {gate['instance']} has {gate['flops']} flip-flops behind it, "
                                f"fewer than {args.min_gate_flops}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    if args.max_hold is not None or args.min_gate_flops is not None:
        print(f"PASS: {summary['totals']['hold']} flip-flops with a hold multiplexer, "
              f"{len(summary['gates'])} clock gates with registers behind each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
