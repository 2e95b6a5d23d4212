#!/usr/bin/env python3
"""Traces the scan chains of a flat netlist, and breaks a copy of it for the shift simulation's own test."""

import argparse
import re
import sys


class ChainError(Exception):
    pass


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
# The aclk domain's clock multiplexer, traced through its functional input
CLOCK_MUX = re.compile(r"u_aclk_mux[./]u_mux$")
CLOCK_MUX_INPUT = "A1"


def plain(name):
    return name.replace("\\", "").strip()


# Flat netlist: one module of cell instances

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise ChainError(f"cannot read netlist {path}: {error.strerror}")
        modules = re.findall(r"^\s*module\s", self.text, re.M)
        if len(modules) != 1:
            raise ChainError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.instances = {}
        self.loads = {}
        self.driver = {}
        body_start = self.text.index(";", self.text.index("module")) + 1
        statement = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)?\s*\)")
        position = body_start
        while True:
            end = self.text.find(";", position)
            if end < 0:
                break
            chunk = self.text[position:end + 1]
            match = statement.match(chunk)
            if match and match.group(1) not in ("wire", "input", "output", "inout", "assign"):
                master, name = match.group(1), plain(match.group(2))
                pins = {}
                written = {}
                for pin, net in connection.findall(match.group(3)):
                    if net:
                        pins[pin] = plain(net)
                        written[pin] = net
                self.instances[name] = {"master": master, "pins": pins, "written": written,
                                        "span": (position, end + 1)}
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            elif re.match(r"\s*assign\b", chunk):
                raise ChainError("the netlist has assign statements, which this trace does not follow")
            position = end + 1
        if not self.instances:
            raise ChainError(f"no cell instance found in {path}")

    def master(self, name):
        return self.instances[name]["master"]

    def is_scan_flop(self, name):
        return self.master(name).startswith("SDF")

    def through_buffers_back(self, net):
        """First driver behind buffers and inverters, with the inversions passed."""
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                return None, net, inversions
            name, pin = self.driver[net]
            master = self.master(name)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.instances[name]["pins"].get("A")
                continue
            return name, net, inversions
        raise ChainError(f"more than 64 buffers in a row behind {net}")

    def clock_root(self, name):
        net = self.instances[name]["pins"].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net not in self.driver:
                return net
            cell, pin = self.driver[net]
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.instances[cell]["pins"].get("A")
            elif master.startswith("ICG"):
                net = self.instances[cell]["pins"].get("CLK")
            elif CLOCK_MUX.search(plain(cell)):
                net = self.instances[cell]["pins"].get(CLOCK_MUX_INPUT)
            else:
                return None
        return None


# Chains from scan_in[i] to scan_out[i]

def output_gates(netlist, chains):
    """The gate in front of each scan_out port, found backwards through its buffers."""
    gates = {}
    for index in range(chains):
        port = f"scan_out[{index}]"
        gate, _, inversions = netlist.through_buffers_back(port)
        if gate is None or not netlist.master(gate).startswith("AND2"):
            raise ChainError(f"{port} is not driven through buffers by a two-input AND gate")
        pins = netlist.instances[gate]["pins"]
        enable = [pin for pin in ("A", "B") if netlist.through_buffers_back(pins.get(pin))[1] == "test_mode"]
        if len(enable) != 1:
            raise ChainError(f"the gate {gate} in front of {port} is not enabled by test_mode")
        _, _, enable_inversions = netlist.through_buffers_back(pins[enable[0]])
        if enable_inversions % 2:
            raise ChainError(f"the gate {gate} in front of {port} sees test_mode inverted")
        gates[gate] = {"chain": index, "data_pin": "B" if enable[0] == "A" else "A", "inversions": inversions}
    return gates


def next_links(netlist, net, gates):
    """Scan inputs and output gates reached from a net through buffers and inverters."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        current, inversions = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if pin == "SI" and netlist.is_scan_flop(name):
                found.append(("flop", name, inversions))
            elif name in gates and pin == gates[name]["data_pin"]:
                found.append(("gate", name, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.instances[name]["pins"].get("Y")
                if output:
                    frontier.append((output, inversions + bool(INVERTER.match(master))))
    return found


def trace(netlist, chains):
    gates = output_gates(netlist, chains)
    result = []
    used = set()
    for index in range(chains):
        members = []
        inversions = 0
        net = f"scan_in[{index}]"
        if net not in netlist.loads:
            raise ChainError(f"scan_in[{index}] drives nothing")
        while True:
            links = next_links(netlist, net, gates)
            where = f"chain {index} after {len(members)} flops" + (f" ({members[-1]})" if members else "")
            if not links:
                raise ChainError(f"{where}: net {net} reaches no scan input and no scan output")
            if len(links) > 1:
                names = ", ".join(link[1] for link in links[:3])
                raise ChainError(f"{where}: net {net} reaches {len(links)} scan inputs or outputs ({names})")
            kind, name, passed = links[0]
            inversions += passed
            if kind == "gate":
                if gates[name]["chain"] != index:
                    raise ChainError(f"{where}: ends at scan_out[{gates[name]['chain']}]")
                inversions += gates[name]["inversions"]
                break
            if name in used:
                raise ChainError(f"{where}: {name} is already in a chain")
            used.add(name)
            members.append(name)
            inversions += 1
            net = netlist.instances[name]["pins"].get("QN")
            if net is None:
                raise ChainError(f"{where}: {name} has no QN connection")
        clocks = sorted({netlist.clock_root(name) or "unknown" for name in members})
        result.append({"chain": index, "members": members, "inverting": inversions % 2 == 1, "clocks": clocks})
    unused = [name for name, inst in netlist.instances.items()
              if inst["master"].startswith("SDF") and name not in used]
    return result, unused


# An unused spare flip-flop has D, SI and SE on tie nets and stays out of the
# chains. A fix that uses one stitches it into a chain through SI and SE, so
# a spare whose pins left the ties must be in a chain, and a spare in a chain
# must have SE off the tie or it would never shift.
SPARE_PREFIX = "spare_"
TIE = re.compile(r"^TIE(LO|HI)")


def on_tie(netlist, name, pin):
    source = netlist.driver.get(netlist.instances[name]["pins"].get(pin))
    return source is not None and TIE.match(netlist.master(source[0])) is not None


def split_spares(netlist, traced, unused):
    spares = []
    others = []
    problems = []
    for name in unused:
        if not name.startswith(SPARE_PREFIX):
            others.append(name)
            continue
        moved = [pin for pin in ("D", "SI", "SE") if not on_tie(netlist, name, pin)]
        if moved:
            net = netlist.instances[name]["pins"].get(moved[0], "no net")
            problems.append(f"spare flop {name} is in no chain but its {moved[0]} is on {net}, not a tie net")
        else:
            spares.append(name)
    for chain in traced:
        for name in chain["members"]:
            if name.startswith(SPARE_PREFIX) and on_tie(netlist, name, "SE"):
                problems.append(f"spare flop {name} is in chain {chain['chain']} but its SE is still on a tie net")
    return spares, others, problems


# Stitcher's report: "chain N clock C length L ..." and one member a line

def read_report(path):
    chains = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("chain "):
                    match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
                    if not match:
                        raise ChainError(f"{path}:{number}: unparsed line")
                    chains.append({"chain": int(match.group(1)), "clock": match.group(2),
                                   "length": int(match.group(3)), "members": []})
                elif line.startswith("  ") and chains:
                    chains[-1]["members"].append(plain(line))
                elif line.strip():
                    raise ChainError(f"{path}:{number}: unparsed line")
    except OSError as error:
        raise ChainError(f"cannot read the stitcher's report {path}: {error.strerror}")
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            raise ChainError(f"{path}: chain {chain['chain']} lists {len(chain['members'])} flops, "
                             f"its header says {chain['length']}")
    return chains


def compare(traced, report):
    problems = []
    if [chain["chain"] for chain in report] != [chain["chain"] for chain in traced]:
        problems.append(f"the report has chains {[c['chain'] for c in report]}")
        return problems
    for found, planned in zip(traced, report):
        if found["clocks"] != [planned["clock"]]:
            problems.append(f"chain {found['chain']} is clocked by {','.join(found['clocks'])}, "
                            f"the report says {planned['clock']}")
        if found["members"] != planned["members"]:
            for position, (got, want) in enumerate(zip(found["members"] + [None] * len(planned["members"]),
                                                       planned["members"] + [None] * len(found["members"]))):
                if got != want:
                    problems.append(f"chain {found['chain']} position {position}: netlist has {got}, "
                                    f"report has {want}")
                    break
    return problems


# Broken copies for the simulation's own test

def read_case(path):
    with open(path) as handle:
        lines = [line.split("#", 1)[0].split() for line in handle]
    directives = [words for words in lines if words]
    if len(directives) != 1:
        raise ChainError(f"{path}: expected one directive, found {len(directives)}")
    words = directives[0]
    if words[0] == "cut" and len(words) == 3:
        return ("cut", [(int(words[1]), int(words[2]))])
    if words[0] == "swap" and len(words) == 5:
        return ("swap", [(int(words[1]), int(words[2])), (int(words[3]), int(words[4]))])
    raise ChainError(f"{path}: expected 'cut CHAIN POSITION' or 'swap CHAIN POSITION CHAIN POSITION'")


def set_scan_input(text, span, net):
    statement = text[span[0]:span[1]]
    replaced, count = re.subn(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", lambda _: f".SI({net})", statement)
    if count != 1:
        raise ChainError(f"statement at offset {span[0]} has {count} SI connections")
    return replaced


def break_copy(netlist, traced, case, out_path):
    kind, places = read_case(case)
    flops = []
    for chain, position in places:
        if not 0 <= chain < len(traced) or not 0 <= position < len(traced[chain]["members"]):
            raise ChainError(f"{case}: chain {chain} has no position {position}")
        flops.append(traced[chain]["members"][position])
    # A cut leaves the scan input unconnected; a swap exchanges the nets of two scan inputs.
    edits = {}
    if kind == "cut":
        edits[flops[0]] = ""
    else:
        first, second = (netlist.instances[name]["written"]["SI"] for name in flops)
        edits[flops[0]] = second
        edits[flops[1]] = first
    text = netlist.text
    for name in sorted(edits, key=lambda n: netlist.instances[n]["span"][0], reverse=True):
        span = netlist.instances[name]["span"]
        text = text[:span[0]] + set_scan_input(text, span, edits[name]) + text[span[1]:]
    with open(out_path, "w") as handle:
        handle.write(text)
    for (chain, position), name in zip(places, flops):
        print(f"{kind}: chain {chain} position {position}, {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", help="the stitcher's chain report to compare with")
    parser.add_argument("--args", help="write the simulation's plusargs here")
    parser.add_argument("--break-case", help="a case of tests/cases to apply to a copy of the netlist")
    parser.add_argument("--out", help="the broken copy")
    options = parser.parse_args()

    try:
        netlist = Netlist(options.netlist)
        traced, unused = trace(netlist, options.chains)
        if options.break_case:
            if not options.out:
                raise ChainError("--break-case needs --out")
            break_copy(netlist, traced, options.break_case, options.out)
            return 0
        report = read_report(options.report) if options.report else None
    except ChainError as error:
        print(f"FAIL: {error}")
        return 1

    for chain in traced:
        print(f"chain {chain['chain']:2d}  clock {','.join(chain['clocks']):5s}  length {len(chain['members']):5d}  "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")
    spares, unused, spare_problems = split_spares(netlist, traced, unused)
    chained = sum(name.startswith(SPARE_PREFIX) for chain in traced for name in chain["members"])
    print(f"unused spare flops out of the chains: {len(spares)}, spare flops in a chain: {chained}")
    problems = []
    if unused:
        problems.append(f"{len(unused)} scan flops are in no chain, such as {unused[0]}")
    problems += spare_problems[:3]
    mixed = [chain["chain"] for chain in traced if len(chain["clocks"]) != 1 or "unknown" in chain["clocks"]]
    if mixed:
        problems.append(f"chains {mixed} do not have exactly one clock port")
    if report is not None:
        problems += compare(traced, report)
    if options.args:
        with open(options.args, "w") as handle:
            handle.write(f"+chains={len(traced)}\n")
            for chain in traced:
                handle.write(f"+length{chain['chain']}={len(chain['members'])} "
                             f"+inverting{chain['chain']}={int(chain['inverting'])}\n")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    total = sum(len(chain["members"]) for chain in traced)
    print(f"PASS: {len(traced)} chains, {total} scan flops"
          + (", in the order of the stitcher's report" if report is not None else "")
          + (f" ({chained} of them spares)" if chained else "")
          + (f", {len(spares)} unused spare flops outside them" if spares else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
