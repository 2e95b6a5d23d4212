# Enable cone of every clock gate under its domain's reset, run inside Yosys by gate_reset_check.py

import json
import os

from pyosys import libyosys as ys

with open(os.environ["GATE_RESET_JOB"]) as handle:
    job = json.load(handle)

out_dir = job["out"]
design = ys.Design()

# Elaborate and flatten
# The clock gate cell and the SRAM are read from their simulation models for
# their ports alone.
boxes = " ".join(f"--blackboxed-module {name}" for name in job["boxes"])
sources = " ".join(job["box_files"] + job["files"])
defines = " ".join(f"-D {define}" for define in job["defines"])
ys.run_pass(f"read_slang --ignore-assertions {defines} --top {job['top']} {boxes} {sources}", design)
ys.run_pass(f"hierarchy -check -top {job['top']}", design)
ys.run_pass("flatten", design)

# Buffers and aliases go, so that nets can be compared by name. A gate whose
# output drives nothing would go as well, so the gates are kept.
ys.run_pass(f"setattr -set keep 1 t:{job['gate_cell']}", design)
ys.run_pass("opt_clean", design)

module = design.top_module()


def is_gate(type_name):
    name = type_name.lstrip("\\")
    if job["gate_cell"].endswith("*"):
        return name.startswith(job["gate_cell"][:-1])
    return name == job["gate_cell"]


# Registers, memories and macros as free values
# Every register output becomes an unconstrained input of the proof, so the
# result holds from any state that the logic can reach and from some that it
# cannot.
ys.run_pass("cutpoint t:$*ff* t:$*dlatch* t:$sr t:$mem*", design)
for name in job["boxes"]:
    if not is_gate(name):
        ys.run_pass(f"cutpoint t:{name}", design)


# Net aliases
# Flattening leaves each port of a former submodule as its own wire joined by
# a connection, so nets are compared through these joins.
def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


parent = {}


def root(key):
    parent.setdefault(key, key)
    while parent[key] != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


for left, right in module.connections_:
    for left_bit, right_bit in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        parent[root(bit_key(left_bit))] = root(bit_key(right_bit))


def wire_root(name):
    wire = module.wire(ys.IdString("\\" + name))
    if wire is None or wire.width != 1:
        return None
    return root((wire.name.str(), 0))


# Domains
# A reset or scan enable tied to a constant would make every proof vacuous.
clock_roots = {}
for clock, reset in job["domains"].items():
    clock_root = wire_root(clock)
    if clock_root is None:
        raise SystemExit(f"gate_reset_proof: no one-bit clock net {clock}")
    clock_roots[clock_root] = clock
for name in list(job["domains"].values()) + [job["scan_enable"]]:
    net = wire_root(name)
    if net is None or net[0] == "const":
        raise SystemExit(f"gate_reset_proof: {name} is not a one-bit net that can change")

# Gates
gates = []
for cell in sorted(module.cells_.values(), key=lambda cell: cell.name.str()):
    if not is_gate(cell.type.str()):
        continue
    number = len(gates)
    clock_bits = cell.getPort(ys.IdString("\\CLK")).to_sigbit_vector()
    enable = cell.getPort(ys.IdString("\\ENA"))
    if enable.size() != 1:
        raise SystemExit(f"gate_reset_proof: {cell.name.str()} has no one-bit ENA connection")
    clock = None
    clock_net = " ".join(str(key[0]).lstrip("\\") for key in map(bit_key, clock_bits))
    if len(clock_bits) == 1:
        clock = clock_roots.get(root(bit_key(clock_bits[0])))
    probe = module.addWire(ys.IdString(f"\\gate_reset_enable_{number}"), 1)
    module.connect(ys.SigSpec(probe), enable)
    parent[root((probe.name.str(), 0))] = root(bit_key(enable.to_sigbit_vector()[0]))
    gates.append({"cell": cell.name.str().lstrip("\\"), "clock": clock, "clock_net": clock_net, "enable": f"gate_reset_enable_{number}",
                  "log": os.path.join(out_dir, f"gate_{number}.sat")})

# Drivers and readers
# The cones are traced here rather than with the select command, whose cone
# expansion walks the whole flat design at every step and is far slower.
driver = {}
reads = {}
gate_cells = set()
for cell in module.cells_.values():
    name = cell.name.str()
    if is_gate(cell.type.str()):
        gate_cells.add(name)
    reads[name] = []
    for port, signal in cell.connections_.items():
        keys = [root(bit_key(bit)) for bit in signal.to_sigbit_vector() if bit.wire is not None]
        if cell.output(port):
            for key in keys:
                driver[key] = name
        else:
            reads[name].extend(keys)

named = {}
for wire in module.wires_.values():
    name = wire.name.str()
    if name.startswith("\\") and not name.startswith("\\gate_reset_") and wire.width <= 64:
        for offset in range(wire.width):
            named.setdefault(root((name, offset)), set()).add(name[1:])


def cone(key):
    cells = set()
    nets = {key}
    pending = [key]
    while pending:
        cell = driver.get(pending.pop())
        if cell is None or cell in cells or cell in gate_cells:
            continue
        cells.add(cell)
        for net in reads[cell]:
            if net not in nets:
                nets.add(net)
                pending.append(net)
    return cells, nets


# One proof a gate
# The cone stops at the gate cells, whose outputs are then free as well. A
# counterexample shows the enable and the named nets of its cone.
for number, gate in enumerate(gates):
    if gate["clock"] is None:
        continue
    reset = job["domains"][gate["clock"]]
    enable_net = root((f"\\{gate['enable']}", 0))
    cells, nets = cone(enable_net)
    mark = ys.IdString(f"\\gate_reset_cone_{number}")
    for name in cells:
        module.cell(ys.IdString(name)).set_bool_attribute(mark, True)

    shown = [gate["enable"], reset, job["scan_enable"]]
    for net in sorted(nets, key=lambda net: min(named.get(net, [""]))):
        names = sorted(named.get(net, []), key=lambda name: (len(name), name))
        if names and not set(names) & set(shown) and len(shown) < job["shown_nets"]:
            shown.append(names[0])

    ys.run_pass(f"select -set cone a:gate_reset_cone_{number} w:{gate['enable']}", design)
    ys.run_pass(f"tee -q -o {gate['log']} sat -prove {gate['enable']} 1 -set {reset} 0 "
                f"-set {job['scan_enable']} 0 -show {','.join(shown)} "
                f"-timeout {job['proof_seconds']} @cone", design)

with open(os.path.join(out_dir, "gates.json"), "w") as handle:
    json.dump(gates, handle, indent=1)
