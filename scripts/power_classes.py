#!/usr/bin/env python3
"""Power of a signed-off block by class of instance, from sign-off's power table and the final DEF."""

import argparse
import collections
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from approved_cells import SYNTHESIS_NAME, master_kind


class ReadError(Exception):
    pass


COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
SHOWN = 3


# Classes and the rules that place an instance by name and master kind.
# The clock network is not among the rules: it is every instance that drives
# a net the DEF marks USE CLOCK, whatever its name.

CLASSES = (
    ("clock", "clock network"),
    ("registers", "registers"),
    ("spare_flops", "spare flip-flops"),
    ("logic", "logic"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("spares", "spare cells"),
    ("physical", "taps, fill and decap"),
    ("memories", "memories"),
)

RULES = (
    ("registers", SYNTHESIS_NAME, {"sequential"}),
    ("logic", SYNTHESIS_NAME, {"buffer", "combinational"}),
    ("logic", r"scan_out_gate_\d+", {"combinational"}),
    ("hold", r"hold\d+", {"buffer"}),
    ("repair", r"rebuffer\d+", {"buffer"}),
    ("repair", r"load_slew\d+", {"buffer"}),
    ("repair", r"remap\d+", {"buffer", "combinational"}),
    ("repair", r"input\d+", {"buffer"}),
    ("repair", r"output\d+", {"buffer"}),
    ("repair", r"port_buffer_.+", {"buffer"}),
    ("spare_flops", r"spare_c\d+_dff_[a-z]+_\d+", {"sequential"}),
    ("spares", r"spare_c\d+_[a-z0-9_]+_\d+", {"buffer", "combinational"}),
    ("physical", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.+", {"tap"}),
    ("physical", r"(FILLER|DECAP)_.+", {"fill"}),
    ("memories", r".+", {"memory"}),
)

COMPILED_RULES = tuple((key, pattern, re.compile(f"(?:{pattern})$"), kinds) for key, pattern, kinds in RULES)

# Clock drivers by name, for the breakdown and for clock names off the clock nets
CLOCK_GROUPS = (
    ("tree buffers (clkbuf_*)", re.compile(r"clkbuf_.+$")),
    ("memory clock buffers (memory_clock_*)", re.compile(r"memory_clock_.+$")),
    ("delay and alignment buffers (clock_delay*, aclk_align*)", re.compile(r"(clock_delay|aclk_align)\d*$")),
)


# LEF: macro class and output pins

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"block": False, "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master["pins"][pin] = None
                elif pin is not None and words[0] == "DIRECTION":
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    return masters


# DEF: components, and the connections of the clock nets

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    components = {}
    clock_nets = {}
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    digest = hashlib.sha256()
    sections = set()
    with handle:
        section = None
        expected = count = 0
        pending = []
        net = None
        net_open = False
        connections = []
        use = None
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            text = raw.decode("ascii", "replace").strip()
            if section is None:
                if re.match(r"(COMPONENTS|NETS) \d+ ;$", text):
                    section = text.split()[0]
                    expected = int(text.split()[1])
                    count = 0
                elif text == "END DESIGN":
                    sections.add(text)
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
                    raise ReadError(f"{path}:{number}: unparsed component: {text[:80]}")
                pending.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(pending).split()
                pending = []
                if len(words) < 4:
                    raise ReadError(f"{path}:{number}: unparsed component: {' '.join(words)[:80]}")
                components[unescape(words[1])] = words[2]
                count += 1
                continue

            # Nets: connections up to the first '+' or ';', then options and wiring
            words = text.split()
            if not net_open:
                if not text.startswith("- ") or len(words) < 2:
                    raise ReadError(f"{path}:{number}: unparsed net: {text[:80]}")
                net = unescape(words[1])
                words = words[2:]
                net_open = True
                pending = ["("]
                connections = []
                use = None
                count += 1
            position = 0
            if pending:
                while position < len(words):
                    if words[position] in ("+", ";"):
                        pending = []
                        break
                    if words[position] != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                        raise ReadError(f"{path}:{number}: unparsed connection on net {net}: {text[:80]}")
                    connections.append((unescape(words[position + 1]), unescape(words[position + 2])))
                    position += 4
            for index in range(position, len(words) - 2):
                if words[index] == "+" and words[index + 1] == "USE":
                    use = words[index + 2]
            if text.endswith(";"):
                if use == "CLOCK":
                    clock_nets[net] = connections
                net_open = False
                pending = []
        if section is not None or pending or net_open:
            raise ReadError(f"{path} ends inside {section or 'a statement'}, the DEF is truncated")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise ReadError(f"{path} has no complete {needed}, the DEF is truncated or incomplete")
    return components, clock_nets, digest.hexdigest()


def clock_drivers(components, clock_nets, lef):
    drivers = {}
    for net, connections in clock_nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if owner not in components:
                raise ReadError(f"clock net {net} connects {owner}, which is not a component")
            master = lef.get(components[owner])
            if master is None:
                raise ReadError(f"component {owner} has master {components[owner]}, which no LEF describes")
            if pin not in master["pins"]:
                raise ReadError(f"clock net {net} connects {owner}/{pin}, but {components[owner]} has no pin {pin}")
            if master["pins"][pin] == "OUTPUT":
                drivers[owner] = net
    return drivers


# Sign-off output: the power table, the figures and the memory allowance

def read_table(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read the power table {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReadError(f"{path}:1: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise ReadError(f"{path}:{number}: unparsed row: {line.rstrip()[:80]}")
            if fields[0] in rows:
                raise ReadError(f"{path}:{number}: instance {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], watts[3])
    if not rows:
        raise ReadError(f"{path} lists no instance")
    return rows


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise ReadError(f"{path} is not JSON: {error}")
    figures = report.get("figures") or {}
    for name in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            raise ReadError(f"{path} has no figure {name}, so the power check did not complete")
    items = (report.get("checks") or {}).get("power", {}).get("items") or []
    run = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    return report.get("name", "?"), figures, set((report.get("inputs") or {}).values()), run


# Sign-off adds power.macro_mw to each copy of a macro on top of its
# Liberty power, so the classes must add it too to meet power_mw.
def read_allowance(path, seen=()):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise ReadError(f"cannot read the sign-off configuration {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReadError(f"{path}: {error}")
    allowance = dict(config.get("power", {}).get("macro_mw", {}))
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        if os.path.abspath(other) in seen:
            raise ReadError(f"{path} includes {other} twice")
        allowance |= read_allowance(other, seen + (os.path.abspath(path),))
    return allowance


# Classes

def classify(table, drivers, lef):
    classes = {key: [] for key, _ in CLASSES}
    unclassed = []
    conflicts = []
    macros = {cell for cell, entry in lef.items() if entry["block"]}
    master_kinds = {master: master_kind(master, macros) for master, _ in table.values()}
    for name, (master, _) in table.items():
        kind = master_kinds[master]
        found = {(key, pattern) for key, pattern, compiled, kinds in COMPILED_RULES
                 if kind in kinds and compiled.match(name)}
        if name in drivers:
            named = sorted({key for key, pattern in found if pattern != SYNTHESIS_NAME})
            if named:
                conflicts.append(f"{name} drives clock net {drivers[name]} but is named as {', '.join(named)}")
            classes["clock"].append(name)
            continue
        keys = sorted({key for key, _ in found})
        if len(keys) > 1:
            conflicts.append(f"{name} ({master}) matches the rules of {', '.join(keys)}")
        elif keys:
            classes[keys[0]].append(name)
        else:
            unclassed.append(name)
    return classes, unclassed, conflicts, master_kinds


def match_layout(table, lef, components):
    missing = sorted(set(components) - set(table))
    extra = sorted(set(table) - set(components))
    moved = sorted(name for name in set(table) & set(components) if table[name][0] != components[name])
    if missing or extra or moved:
        parts = []
        if missing:
            parts.append(f"{len(missing)} components not in the power table, such as {missing[0]}")
        if extra:
            parts.append(f"{len(extra)} power rows not in the DEF, such as {extra[0]}")
        if moved:
            parts.append(f"{len(moved)} instances of another master, such as {moved[0]}")
        raise ReadError("the power table and the DEF differ: " + "; ".join(parts))
    unknown = sorted({master for master, _ in table.values()} - set(lef))
    if unknown:
        raise ReadError(f"no LEF describes {len(unknown)} masters, such as {unknown[0]}")


def milliwatts(table, names, allowance):
    return sum(table[name][1] * 1e3 + allowance.get(table[name][0], 0.0) for name in names)


def report(args, block, figures, run, table, kind_of, classes, unclassed, conflicts, allowance):
    total_mw = figures["power_mw"]
    lines = [f"Power by class of {block}, from {args.signoff} ({run or 'run not stated'})",
             f"Layout {args.def_file}", ""]
    heading = f"{'class':24s} {'instances':>9s} {'mW':>9s} {'share':>7s}"
    lines += [heading, "-" * len(heading)]
    summed = 0.0
    for key, label in CLASSES:
        power = milliwatts(table, classes[key], allowance)
        summed += power
        lines.append(f"{label:24s} {len(classes[key]):9d} {power:9.3f} {100 * power / total_mw:6.2f}%")
    lines.append("-" * len(heading))
    counted = sum(len(names) for names in classes.values())
    lines.append(f"{'all classes':24s} {counted:9d} {summed:9.3f} {100 * summed / total_mw:6.2f}%")
    lines.append(f"{'sign-off power_mw':24s} {len(table):9d} {total_mw:9.3f}")
    lines.append("")

    memories = [name for name in classes["memories"] if table[name][0] in allowance]
    if memories:
        added = sum(allowance[table[name][0]] for name in memories)
        masters = ", ".join(f"{master} {value:g} mW" for master, value in sorted(allowance.items()))
        lines.append(f"The memories include {added:.3f} mW that sign-off adds to their Liberty power "
                     f"(power.macro_mw: {masters} per copy).")
    lines.append(f"Sign-off's own groups: clock {figures['clock_power_mw']:.3f} mW, "
                 f"sequential {figures['sequential_power_mw']:.3f} mW, "
                 f"combinational {figures['combinational_power_mw']:.3f} mW, macro {figures['macro_power_mw']:.3f} mW.")
    lines.append("")

    # Clock network by driver
    lines.append("Clock network by driver")
    groups = collections.OrderedDict((label, []) for label, _ in CLOCK_GROUPS)
    groups["clock gates (ICG)"] = []
    groups["other drivers of clock nets"] = []
    for name in classes["clock"]:
        label = next((label for label, pattern in CLOCK_GROUPS if pattern.match(name)), None)
        if label is None:
            label = "clock gates (ICG)" if table[name][0].startswith("ICG") else "other drivers of clock nets"
        groups[label].append(name)
    for label, names in groups.items():
        lines.append(f"  {label:56s} {len(names):6d} {milliwatts(table, names, allowance):9.3f}")
    others = collections.Counter(table[name][0] for name in groups["other drivers of clock nets"])
    if others:
        lines.append("  other drivers by master: " + ", ".join(f"{master} {count}" for master, count in others.most_common()))
    lines.append("")

    # Repair buffers by name
    lines.append("Repair buffers and rebuilt gates by name")
    for key, pattern, compiled, kinds in COMPILED_RULES:
        if key != "repair":
            continue
        label = pattern.replace(r"\d+", "*").replace(".+", "*")
        names = [name for name in classes["repair"] if compiled.match(name)]
        for kind in sorted(kinds):
            chosen = [name for name in names if kind_of[table[name][0]] == kind]
            text = f"{label} {'gates' if kind == 'combinational' else 'buffers'}"
            lines.append(f"  {text:56s} {len(chosen):6d} {milliwatts(table, chosen, allowance):9.3f}")
    lines.append("")

    failures = []
    if conflicts:
        failures.append(f"{len(conflicts)} instances fit more than one class, such as {conflicts[0]}")
    if unclassed:
        clock_named = [name for name in unclassed if any(pattern.match(name) for _, pattern in CLOCK_GROUPS)]
        examples = ", ".join(f"{name} ({table[name][0]})" for name in unclassed[:SHOWN])
        text = f"{len(unclassed)} instances that no class takes, such as {examples}"
        if clock_named:
            text += f"; clock-tree names on no clock net: {len(clock_named)}, such as {clock_named[0]}"
        failures.append(text)
    difference = round(summed - total_mw, 6) + 0.0
    lines.append(f"Classes against sign-off: {summed:.4f} - {total_mw:.4f} = {difference:+.4f} mW "
                 f"(limit {TOLERANCE_MW} mW)")
    if abs(difference) > TOLERANCE_MW:
        failures.append(f"the classes add up to {summed:.3f} mW against sign-off's {total_mw:.3f} mW, "
                        f"{difference:+.3f} mW apart")
    if failures:
        lines += [f"FAIL: {failure}" for failure in failures]
    else:
        lines.append(f"PASS: {counted} instances in {len(CLASSES)} classes, each once, "
                     f"{summed:.3f} mW against sign-off's {total_mw:.3f} mW")
    return "\n".join(lines) + "\n", bool(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True,
                        help="sign-off output folder, with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that sign-off read")
    parser.add_argument("--config", required=True,
                        help="the block's sign-off configuration, for power.macro_mw; includes are read from here")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    try:
        block, figures, inputs, run = read_figures(os.path.join(args.signoff, "report.json"))
        table = read_table(os.path.join(args.signoff, "power", "instances.tsv"))
        allowance = read_allowance(args.config)
        lef = read_lef(args.lef)
        components, clock_nets, digest = read_def(args.def_file)
        if digest not in inputs:
            raise ReadError(f"{args.def_file} is not the DEF that sign-off read: its checksum is not among "
                            f"the inputs of {os.path.join(args.signoff, 'report.json')}")
        match_layout(table, lef, components)
        for master in allowance:
            if not any(entry[0] == master for entry in table.values()):
                raise ReadError(f"power.macro_mw names {master}, which the layout does not hold")
        drivers = clock_drivers(components, clock_nets, lef)
    except ReadError as error:
        print(f"ERROR: {error}")
        return 2

    classes, unclassed, conflicts, kinds = classify(table, drivers, lef)
    text, failed = report(args, block, figures, run, table, kinds, classes, unclassed, conflicts, allowance)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
