#!/usr/bin/env python3
"""Approved standard-cell list for the ASAP7 kit, and a check of a netlist or DEF against it by class of cell."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ARITHMETIC = {"FA": "full adder", "HA": "half adder", "MAJ": "majority", "MAJI": "majority"}

CELL_NAME = re.compile(r"^([A-Z0-9_]+?)(?:x(\d*)(?:p(\d+))?([A-Za-z]*))?_ASAP7_75t_(R|L|SL|SRAM)$")
SIMPLE_COMPOUND = re.compile(r"^(AOI|OAI|AO|OA)(\d+)$")
CHAINED_COMPOUND = re.compile(r"^(?:[AO]\d)+I?$")


class CheckError(Exception):
    pass


def split_name(cell):
    match = CELL_NAME.match(cell)
    if not match:
        return None
    base, whole, fraction, _, vt = match.groups()
    if whole is None and fraction is None:
        drive = None
    else:
        drive = float(whole or 0) + (float("0." + fraction) if fraction else 0.0)
    return base, drive, vt


def is_physical(base):
    return base.startswith(PHYSICAL)


def removal_rule(cell):
    """The first withdrawal rule that takes the cell off the list, or None if it stays."""
    parts = split_name(cell)
    if parts is None:
        return "name does not follow the kit's cell naming"
    base, drive, _ = parts
    if is_physical(base):
        return None
    if drive is None:
        return "no drive strength in the name of a logic cell"
    if drive < 1.0:
        return f"drive below 1x ({drive:g}x)"
    if base in ARITHMETIC:
        return f"{ARITHMETIC[base]} cell"
    simple = SIMPLE_COMPOUND.match(base)
    if simple:
        kind, digits = simple.groups()
        if max(int(d) for d in digits) >= 3:
            if kind in ("AOI", "OAI"):
                return f"{kind} with three or more inputs in one branch ({base})"
            return f"{kind} with three or more inputs in one branch, the {kind}I stack plus an inverter ({base})"
    elif CHAINED_COMPOUND.match(base):
        if max(int(d) for d in re.findall(r"\d", base)) >= 3:
            return f"compound gate with three or more inputs in one branch ({base})"
    return None


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def liberty_cells(path):
    cells = set()
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cells.add(match.group(1))
    if not cells:
        raise CheckError(f"no cell found in {path}")
    return cells


def lef_macros(path):
    macros = set()
    with open_text(path) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macros.add(match.group(1))
    if not macros:
        raise CheckError(f"no MACRO found in {path}")
    return macros


def kit_files(platform, vt):
    libs = {}
    for corner in CORNERS:
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{family}_{VT_NAMES[vt]}_{corner}_nldm_*.lib*")))
            found = [path for path in found if "_ccs_" not in path]
            if not found:
                raise CheckError(f"no {family} Liberty for {VT_NAMES[vt]} at {corner} under {platform}/lib/NLDM")
            libs.setdefault(corner, []).extend(found)
    lef = os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    if not os.path.isfile(lef):
        raise CheckError(f"missing cell LEF {lef}")
    return libs, lef


def derive(platform, flavours):
    """Every kit cell of the flavours with its fate: (approved, {cell: rule})."""
    approved = set()
    removed = {}
    for vt in flavours:
        libs, lef = kit_files(platform, vt)
        layout = lef_macros(lef)
        timed = {corner: set().union(*(liberty_cells(path) for path in paths)) for corner, paths in libs.items()}
        every = layout.union(*timed.values())
        for cell in sorted(every):
            parts = split_name(cell)
            if parts is not None and parts[2] != vt:
                continue
            rule = removal_rule(cell)
            if rule is None:
                if cell not in layout:
                    rule = "no layout view in the kit's LEF"
                elif not is_physical(parts[0]):
                    missing = [corner for corner in CORNERS if cell not in timed[corner]]
                    if missing:
                        rule = f"no Liberty view at {', '.join(missing)}"
            if rule is None:
                approved.add(cell)
            else:
                removed[cell] = rule
    return approved, removed


def write_lists(out, approved, removed):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "approved.txt"), "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in sorted(approved)))
    with open(os.path.join(out, "dont_use.txt"), "w") as handle:
        handle.write("".join(f"{cell}\n" for cell in sorted(removed)))
    with open(os.path.join(out, "removed.tsv"), "w") as handle:
        handle.write("cell\trule\n")
        handle.write("".join(f"{cell}\t{removed[cell]}\n" for cell in sorted(removed)))


# Netlist and DEF reading

VERILOG_SKIP = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "genvar", "wand", "wor", "tri0", "tri1", "defparam"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+|\"[^\"]*\"|\S")


def verilog_modules(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = TOKEN.findall(text)
    modules = collections.OrderedDict()
    position = 0

    def statement(start):
        depth = 0
        index = start
        while index < len(tokens):
            token = tokens[index]
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth == 0:
                return index
            index += 1
        raise CheckError(f"{path}: statement without ';' after '{' '.join(tokens[start:start + 6])}'")

    while position < len(tokens):
        if tokens[position] != "module":
            raise CheckError(f"{path}: expected 'module', found '{tokens[position]}'")
        name = tokens[position + 1]
        position = statement(position) + 1
        instances = []
        while True:
            if position >= len(tokens):
                raise CheckError(f"{path}: module {name} has no endmodule")
            token = tokens[position]
            if token == "endmodule":
                position += 1
                break
            end = statement(position)
            if token in VERILOG_SKIP:
                position = end + 1
                continue
            body = tokens[position:end]
            master = body[0]
            index = 1
            if index < len(body) and body[index] == "#":
                depth = 0
                index += 1
                while index < len(body):
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    index += 1
            if not re.match(r"^[A-Za-z_\\]", master) or index >= len(body):
                raise CheckError(f"{path}: cannot read statement '{' '.join(body[:8])}'")
            while index < len(body):
                instance = body[index]
                index += 1
                if index < len(body) and body[index] == "[":
                    while index < len(body) and body[index] != "]":
                        index += 1
                    index += 1
                if index >= len(body) or body[index] != "(":
                    raise CheckError(f"{path}: cannot read instance '{instance}' of {master}")
                depth = 0
                while index < len(body):
                    if body[index] == "(":
                        depth += 1
                    elif body[index] == ")":
                        depth -= 1
                        if depth == 0:
                            index += 1
                            break
                    index += 1
                instances.append((instance.lstrip("\\"), master.lstrip("\\")))
                if index < len(body):
                    if body[index] != ",":
                        raise CheckError(f"{path}: cannot read statement '{' '.join(body[:8])}'")
                    index += 1
            position = end + 1
        modules[name.lstrip("\\")] = instances
    if not modules:
        raise CheckError(f"{path}: no module found")
    return modules


def verilog_instances(path, top):
    modules = verilog_modules(path)
    if top is None:
        used = {master for instances in modules.values() for _, master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: name the top module, candidates: {' '.join(tops) or 'none'}")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    leaves = []

    def walk(module, prefix, stack):
        if module in stack:
            raise CheckError(f"{path}: module {module} instantiates itself")
        for instance, master in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{instance}/", stack + [module])
            else:
                leaves.append((prefix + instance, master))

    walk(top, "", [])
    return leaves


def def_instances(path):
    with open_text(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, flags=re.M)
    if not header:
        raise CheckError(f"{path}: no COMPONENTS section")
    footer = re.compile(r"^\s*END\s+COMPONENTS\b", flags=re.M).search(text, header.end())
    if not footer:
        raise CheckError(f"{path}: COMPONENTS section has no end")
    leaves = []
    for statement in text[header.end():footer.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read component '{' '.join(words[:6])}'")
        leaves.append((words[1].replace("\\", ""), words[2]))
    declared = int(header.group(1))
    if declared != len(leaves):
        raise CheckError(f"{path}: COMPONENTS declares {declared} but lists {len(leaves)}")
    return leaves


# Instance classes
# An instance belongs to the class whose rule matches both its name, as
# synthesis or a flow stage gave it, and the kind of its master. A name that
# no rule knows fails the check rather than counting as logic.

SYNTHESIS_NAME = r"_\d+_|[ug]_.+|[^$]+\$_[A-Z0-9_]+_"

CLASSES = (
    ("flops", "flip-flops and latches", True,
     "synthesis names on sequential masters, scan flops included"),
    ("logic", "logic", True,
     "synthesis names on combinational masters, and the scan stitching's output gates"),
    ("clock", "clock-tree buffers and clock gates", True,
     "tree buffers of clk, aclk and the memory clock, the delay, alignment and pad buffers, "
     "and the clock gates"),
    ("repair", "setup repair and port buffers", True,
     "buffers and rebuilt gates from design and timing repair, and the buffers at the ports"),
    ("hold", "hold buffers", True,
     "buffers from hold repair"),
    ("spares", "spare cells", True,
     "spare gates, flip-flops and tie cells that the flow places for later metal fixes"),
    ("taps", "taps", True,
     "tap and end-cap cells, counted in the Vt shares by the flavour in their master name"),
    ("fill", "fill and decap", False,
     "checked against the list but kept out of the Vt shares, because they have no function and "
     "fill takes the flavour of its neighbours"),
    ("memories", "memories", False,
     "allowed by master name, not standard cells, so neither on the list nor in the Vt shares"),
)

RULES = (
    ("flops", SYNTHESIS_NAME, {"sequential"}),
    ("logic", SYNTHESIS_NAME, {"buffer", "combinational"}),
    ("logic", r"scan_out_gate_\d+", {"combinational"}),
    ("clock", SYNTHESIS_NAME, {"clock gate"}),
    ("clock", r"clkbuf_.+", {"buffer"}),
    ("clock", r"memory_clock_.+", {"buffer"}),
    ("clock", r"(clock_delay|aclk_align)\d*", {"buffer"}),
    ("repair", r"(rebuffer|split|wire|max_length|max_cap|load_slew)\d+", {"buffer"}),
    ("repair", r"remap\d+", {"buffer", "combinational"}),
    ("repair", r"(input|output)\d+", {"buffer"}),
    ("repair", r"port_buffer_.+", {"buffer"}),
    ("hold", r"hold\d+", {"buffer"}),
    ("spares", r"spare_c\d+_[a-z0-9_]+_\d+", {"sequential", "buffer", "combinational"}),
    ("taps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.+", {"tap"}),
    ("fill", r"(FILLER|DECAP)_.+", {"fill"}),
    ("memories", SYNTHESIS_NAME, {"memory"}),
)

COMPILED_RULES = tuple((key, re.compile(f"(?:{pattern})$"), kinds) for key, pattern, kinds in RULES)


def master_kind(master, macros):
    if master in macros:
        return "memory"
    parts = split_name(master)
    if parts is None:
        return "unknown"
    base = parts[0]
    if base.startswith("TAPCELL"):
        return "tap"
    if base.startswith(("FILLER", "DECAP")):
        return "fill"
    if base.startswith("ICG"):
        return "clock gate"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", base):
        return "sequential"
    if re.match(r"(BUF|HB|INV|CKINV)", base):
        return "buffer"
    return "combinational"


def classify(instance, kind):
    """The class and rule that place an instance, or None when no rule does."""
    found = [(key, index) for index, (key, pattern, kinds) in enumerate(COMPILED_RULES)
             if kind in kinds and pattern.match(instance)]
    classes = sorted({key for key, _ in found})
    if len(classes) > 1:
        raise CheckError(f"instance {instance} matches the rules of {', '.join(classes)}")
    return found[0] if found else None


def unit_of(instance):
    head = re.split(r"[./]", instance, maxsplit=1)
    return head[0] if len(head) > 1 else "(top)"


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def check(path, top, platform, flavours, macros, max_slvt, by_unit, report):
    approved, removed = derive(platform, flavours)
    if path.endswith((".def", ".def.gz")):
        leaves = def_instances(path)
    else:
        leaves = verilog_instances(path, top)
    if not leaves:
        raise CheckError(f"{path}: no instance to check")

    # Sort every instance into its class
    counts = collections.Counter()
    vt_counts = collections.defaultdict(collections.Counter)
    off = collections.defaultdict(collections.Counter)
    rule_counts = collections.Counter()
    unplaced = []
    units = collections.defaultdict(collections.Counter)
    for instance, master in leaves:
        kind = master_kind(master, macros)
        placed = classify(instance, kind)
        if placed is None:
            unplaced.append((instance, master, kind))
            key = "none"
        else:
            key, rule = placed
            rule_counts[rule] += 1
        counts[key] += 1
        units[unit_of(instance)][key] += 1
        if kind != "memory" and master not in approved:
            off[key][master] += 1
        parts = split_name(master)
        if parts is not None and kind != "memory":
            vt_counts[key][parts[2]] += 1

    # Class table
    counted_keys = [key for key, _, counted, _ in CLASSES if counted]
    counted_vt = collections.Counter()
    for key in counted_keys:
        counted_vt.update(vt_counts[key])
    counted = sum(counts[key] for key in counted_keys)
    flavour_columns = ["R", "L", "SL"] + (["SRAM"] if any(vt_counts[key]["SRAM"] for key in counts) else [])
    width = 50
    lines = [f"Approved cells and threshold voltages of {path}", ""]
    heading = f"{'class':{width}s} {'instances':>9s} {'off list':>8s}"
    heading += "".join(f" {VT_NAMES[vt]:>7s}" for vt in flavour_columns)
    lines.append(heading)

    def row(label, count, off_count, vt_row):
        text = f"{label:{width}s} {count:9d} {off_count:>8}"
        for vt in flavour_columns:
            text += f" {percent(vt_row[vt], count):6.2f}%" if vt_row is not None and count else f" {'-':>7s}"
        return text

    for key, label, in_shares, _ in CLASSES:
        off_count = "-" if key == "memories" else sum(off[key].values())
        lines.append(row(label, counts[key], off_count, vt_counts[key] if in_shares else None))
    if unplaced:
        lines.append(row("no class", len(unplaced), sum(off["none"].values()), None))
    lines.append(row("counted for the Vt shares", counted, sum(sum(off[key].values()) for key in counted_keys),
                     counted_vt))
    lines.append(row("all instances", len(leaves), sum(sum(row_off.values()) for row_off in off.values()), None))

    lines.append("")
    lines.append("Each class takes its instances by name and master kind (rules below), and its Vt shares")
    lines.append("are of its own instances:")
    for _, label, _, note in CLASSES:
        lines.append(f"  {label}: {note}")
    lines.append(f"The SLVT limit of {max_slvt:g}% is judged on the counted row: every standard cell but fill and")
    lines.append("decap, taps included.")

    lines.append("")
    lines.append("Instances by rule")
    lines.append(f"  {'class':10s} {'master kinds':24s} {'name':50s} {'instances':>9s}")
    for index, (key, pattern, kinds) in enumerate(RULES):
        lines.append(f"  {key:10s} {', '.join(sorted(kinds)):24s} {pattern:50s} {rule_counts[index]:9d}")

    if by_unit:
        lines.append("")
        lines.append("Instances by unit (first level of the instance name)")
        lines.append(f"  {'unit':32s}" + "".join(f" {key:>8s}" for key, _, _, _ in CLASSES))
        for unit in sorted(units):
            lines.append(f"  {unit:32s}" + "".join(f" {units[unit][key]:8d}" for key, _, _, _ in CLASSES))

    # Verdict
    lines.append("")
    failed = False
    for key, label, _, _ in CLASSES + (("none", "instances of no class", False, ""),):
        if off[key]:
            failed = True
            lines.append(f"FAIL: {sum(off[key].values())} instances of {len(off[key])} cells off the approved list "
                         f"among the {label}")
            for master, count in sorted(off[key].items()):
                reason = removed.get(master, "not a cell of the approved flavours")
                lines.append(f"  {master}: {count} ({reason})")
    if unplaced:
        failed = True
        lines.append(f"FAIL: {len(unplaced)} instances that no class rule places")
        for instance, master, kind in unplaced[:20]:
            lines.append(f"  {instance} ({master}, {kind})")
        if len(unplaced) > 20:
            lines.append(f"  and {len(unplaced) - 20} more")
    slvt = percent(counted_vt["SL"], counted)
    if slvt > max_slvt:
        failed = True
        lines.append(f"FAIL: SLVT is {slvt:.2f}% of the counted cells, above {max_slvt:g}%")
    if not counted:
        failed = True
        lines.append("FAIL: no standard cell to count")
    if not failed:
        lines.append(f"PASS: every instance is on the approved list, SLVT {slvt:.2f}% of {counted} "
                     f"(at most {max_slvt:g}%)")
    text = "".join(f"{line}\n" for line in lines)
    sys.stdout.write(text)
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


def flavour_list(text):
    flavours = text.replace(",", " ").split()
    unknown = [flavour for flavour in flavours if flavour not in VT_NAMES]
    if unknown or not flavours:
        raise argparse.ArgumentTypeError(f"flavours are among {' '.join(VT_NAMES)}, not '{text}'")
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--vt", type=flavour_list, default=["L", "R", "SL"],
                        help="threshold-voltage flavours in use, by the kit's cell suffix (\"L R SL\")")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="derive the list and write approved.txt, dont_use.txt, removed.tsv")
    listing.add_argument("--out", required=True)
    listing.add_argument("--quiet", action="store_true", help="print only the totals")
    checking = commands.add_parser("check", help="check a Verilog netlist or a DEF against the list")
    checking.add_argument("design")
    checking.add_argument("--top")
    checking.add_argument("--macro", action="append", default=[], help="an allowed macro master")
    checking.add_argument("--max-slvt", type=float, default=32.0, help="largest SLVT share in percent")
    checking.add_argument("--by-unit", action="store_true", help="also count instances by top-level unit")
    checking.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    try:
        if arguments.command == "list":
            approved, removed = derive(arguments.platform, arguments.vt)
            write_lists(arguments.out, approved, removed)
            if not arguments.quiet:
                for cell in sorted(removed):
                    print(f"removed {cell}: {removed[cell]}")
            print(f"{len(approved)} cells approved and {len(removed)} removed "
                  f"for {' '.join(VT_NAMES[vt] for vt in arguments.vt)}; lists in {arguments.out}")
            if not approved:
                raise CheckError("the approved list is empty")
            return 0
        if not os.path.isfile(arguments.design):
            raise CheckError(f"missing file {arguments.design}")
        return check(arguments.design, arguments.top, arguments.platform, arguments.vt, set(arguments.macro),
                     arguments.max_slvt, arguments.by_unit, arguments.report)
    except CheckError as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
