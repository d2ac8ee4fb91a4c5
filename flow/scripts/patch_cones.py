# ============================================================================
# patch_cones.py -- changed register cones copied into the routed block
# ============================================================================
import gzip
import hashlib
import json
import os
import random
import re
import sys

import odb

out = os.environ["OUT"]
start_db = os.environ["PATCH_START_DB"]
old_netlist = os.environ["PATCH_OLD_NETLIST"]
new_netlist = os.environ["PATCH_NEW_NETLIST"]
scan_flop = os.environ["SCAN_FLOP_TO"]
plain_flop = os.environ["SCAN_FLOP_FROM"]
prefix = os.environ["PATCH_PREFIX"]
sys.setrecursionlimit(100000)


# ----------------------------------------------------------------------------
# Synthesized netlists
# ----------------------------------------------------------------------------
# Yosys writes one flat module of cell instances with named connections.
# Multi-bit pins (the SRAMs') are concatenations, most significant bit first.
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "endmodule"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins.strip(), re.S):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = clean(bit)
            elif net:
                connections[pin] = clean(net)
        cells[name] = (master, connections)
    return ports, cells


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


# Registers that Yosys left unnamed (copies of another register's input)
# are known by their input cone instead, in both netlists alike
aliases = {}


def base_name(name):
    return aliases.get(name, name.split("$_")[0])


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


# ----------------------------------------------------------------------------
# Pin directions and cell kinds, from the libraries in the database
# ----------------------------------------------------------------------------
db = odb.dbDatabase.create()
odb.read_db(db, start_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def direction(master_name, pin):
    master = db.findMaster(master_name)
    if master is None:
        sys.exit(f"patch_cones: no master {master_name}")
    mterm = master.findMTerm(pin)
    if mterm is None:
        sys.exit(f"patch_cones: no pin {pin} on {master_name}")
    return mterm.getIoType()


def is_register(master_name):
    return master_name.startswith(plain_flop) or master_name.startswith(scan_flop)


def is_boundary(master_name):
    master = db.findMaster(master_name)
    return is_register(master_name) or master.isBlock() or master_name.startswith("ICG")


# Each net of a netlist with its driver, as (cell, pin) or the input port
def drivers(ports, cells):
    result = {name: ("PORT", name) for name, kind in ports.items() if kind == "input"}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if direction(master, pin) == "OUTPUT":
                result[net] = (name, pin)
    return result


# ----------------------------------------------------------------------------
# Cone comparison by simulation
# ----------------------------------------------------------------------------
# Both netlists are simulated on the same random words at their registers,
# macros, clock gates and ports, which carry the RTL's names. An endpoint
# whose cone computes another function in the new netlist differs on some
# pattern, wherever the synthesis put its gates. An equal cone is trusted
# on PATCH_PATTERNS patterns and proved later by the equivalence check.
patterns = int(os.environ["PATCH_PATTERNS"])
mask = (1 << patterns) - 1


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end(): end if end > 0 else len(text)]
            for pin, expression in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(code, f"{cell}/{pin}", "eval")
    return functions


functions = read_functions(os.environ["PATCH_LIBS"].split())


def leaf_word(key):
    seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(patterns)


def simulate(ports, cells, overrides=None):
    driven = drivers(ports, cells)
    values = dict(overrides or {})

    def net_value(net):
        if net in values:
            return values[net]
        source = driven.get(net)
        if source is None:
            sys.exit(f"patch_cones: net {net} has no driver")
        if source[0] == "PORT":
            value = leaf_word(("PORT", source[1]))
        else:
            name, pin = source
            master, connections = cells[name]
            if is_boundary(master):
                value = leaf_word((base_name(name), pin))
            else:
                code = functions.get((master, pin))
                if code is None:
                    sys.exit(f"patch_cones: no function for {master}/{pin}")
                inputs = {p: net_value(n) for p, n in connections.items()
                          if direction(master, p) != "OUTPUT"}
                value = eval(code, {}, inputs) & mask
        values[net] = value
        return value

    result = {}
    for name, (master, connections) in cells.items():
        if not is_boundary(master):
            continue
        for pin, net in connections.items():
            if direction(master, pin) != "OUTPUT":
                result[(base_name(name), pin)] = net_value(net)
    for name, kind in ports.items():
        if kind == "output":
            result[("PORT", name)] = net_value(name)
    return result, driven, values


def name_anonymous(cells):
    by_input = {}
    for name, (master, connections) in cells.items():
        if is_register(master) and not anonymous(name):
            by_input[connections["D"]] = name
    for name, (master, connections) in cells.items():
        if is_boundary(master) and anonymous(name):
            twin = by_input.get(connections.get("D"))
            if twin is None:
                sys.exit(f"patch_cones: unnamed cell {name} is no copy of a named register")
            aliases[name] = f"{base_name(twin)}_copy"


old_ports, old_cells = read_netlist(old_netlist)
new_ports, new_cells = read_netlist(new_netlist)
name_anonymous(old_cells)
name_anonymous(new_cells)
old_signatures, old_driven, old_values = simulate(old_ports, old_cells)
new_signatures, new_driven, new_values = simulate(new_ports, new_cells)

old_registers = {base_name(n) for n, (m, _) in old_cells.items() if is_boundary(m)}
new_registers = {base_name(n) for n, (m, _) in new_cells.items() if is_boundary(m)}
if old_registers - new_registers:
    sys.exit(f"patch_cones: cells gone from the new netlist: {sorted(old_registers - new_registers)[:10]}")
added_registers = sorted(new_registers - old_registers)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def changed_endpoints(signatures):
    return sorted(key for key, value in new_signatures.items()
                  if signatures.get(key) != value and key[0] not in added_registers)


changed = changed_endpoints(old_signatures)

# ----------------------------------------------------------------------------
# Released nets driven again
# ----------------------------------------------------------------------------
# A changed signal with many loads, such as the FIFO's pop, changes every
# register that it feeds, and copying each of their cones would replace
# most of the logic around it. Such a signal is found as a released net
# whose words equal those of a new net on every pattern where no endpoint
# changed. The new net's gate then drives the released net, which keeps
# its loads and wires, and only endpoints that still differ are copied.
# Only nets with many loads are tried, from the inputs outwards, and one
# is taken only if it leaves fewer endpoints changed and changes none that
# was equal.
def combinational_nets(driven, cells):
    return [net for net, source in driven.items()
            if source[0] != "PORT" and not is_boundary(cells[source[0]][0])]


def net_level(driven, cells, levels):
    def level(net):
        if net in levels:
            return levels[net]
        levels[net] = 0
        source = driven.get(net)
        if source is None or source[0] == "PORT" or is_boundary(cells[source[0]][0]):
            return 0
        master, connections = cells[source[0]]
        levels[net] = 1 + max([level(n) for p, n in connections.items()
                               if direction(master, p) != "OUTPUT"] + [0])
        return levels[net]
    return level


differing = 0
for key in changed:
    differing |= old_signatures.get(key, 0) ^ new_signatures[key]
agreeing = mask & ~differing
redriven = []
released_words = set(old_values.values())

fanout = {}
for name, (master, connections) in old_cells.items():
    for pin, net in connections.items():
        if direction(master, pin) != "OUTPUT":
            fanout[net] = fanout.get(net, 0) + 1
redrive_loads = int(os.environ.get("PATCH_REDRIVE_LOADS", "2"))

# Synthesis duplicates a signal with many loads into several nets of a few
# loads each, so every released net with the same words is driven again.
if changed and bin(agreeing).count("1") >= 1024:
    by_key = {}
    for net in combinational_nets(old_driven, old_cells):
        if fanout.get(net, 0) < redrive_loads:
            continue
        key = old_values[net] & agreeing
        if key not in (0, agreeing) and block.findNet(db_name(net)) is not None:
            by_key.setdefault(key, []).append(net)
    candidates = {}
    levels = {}
    level = net_level(new_driven, new_cells, levels)
    for net in combinational_nets(new_driven, new_cells):
        if new_values[net] in released_words:
            continue
        key = new_values[net] & agreeing
        if key in by_key:
            candidates[key] = min(candidates.get(key, (level(net), net)), (level(net), net))
    overrides = {}
    for (_, net), key in sorted((value, key) for key, value in candidates.items()):
        partners = [partner for partner in by_key[key]
                    if partner not in overrides and old_values[partner] != new_values[net]]
        if not partners:
            continue
        trial = dict(overrides)
        trial.update((partner, new_values[net]) for partner in partners)
        signatures, _, values = simulate(old_ports, old_cells, trial)
        still = changed_endpoints(signatures)
        if len(still) < len(changed) and set(still) <= set(changed):
            overrides = trial
            old_signatures, old_values = signatures, values
            changed = still
            redriven.extend((partner, net) for partner in partners)

# ----------------------------------------------------------------------------
# Database objects by RTL name
# ----------------------------------------------------------------------------
db_cells = {}
for inst in block.getInsts():
    if is_boundary(inst.getMaster().getName()):
        db_cells[base_name(inst.getName().replace("\\", ""))] = inst
start_names = {inst.getName() for inst in block.getInsts()}
os.makedirs(f"{out}/reports", exist_ok=True)

created = []
counter = [0]


def new_net():
    counter[0] += 1
    return odb.dbNet.create(block, f"{prefix}net_{counter[0]}")


def output_net(iterm):
    net = iterm.getNet()
    if net is None:
        net = new_net()
        iterm.connect(net)
    return net


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Yosys names a flip-flop after its register and the kind that it inferred
# ($_SDFF_PP0_, $_SDFF_PP1_ and so on). A register whose kind changed keeps
# its place but takes the new netlist's name, so that the equivalence
# check pairs it.


renamed = {}
for name, (master, connections) in new_cells.items():
    inst = db_cells.get(base_name(name))
    if inst is None or anonymous(name) or not is_register(master):
        continue
    if inst.getName() != db_name(name):
        renamed[inst.getName().replace("\\", "")] = name
        inst.rename(db_name(name))

# New registers, as scan flops; they take their places, clock and chain below
register_insts = {}
for name in added_registers:
    cell = next(n for n in new_cells if base_name(n) == name)
    master = new_cells[cell][0]
    if not master.startswith(plain_flop):
        sys.exit(f"patch_cones: new register {cell} is a {master}")
    twin = db.findMaster(scan_flop + master[len(plain_flop):])
    inst = odb.dbInst.create(block, twin, cell)
    register_insts[name] = inst
    db_cells[name] = inst
    created.append(inst)

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------
# A net of a new cone whose words equal those of a net of the released
# netlist is taken from the routed block, where that net still carries its
# synthesized name, so the copy stops there and keeps the released gates.
# Constant words are never matched.
released_nets = {}
for name, value in old_values.items():
    if value not in (0, mask) and value not in released_nets:
        released_nets[value] = name

net_map = {}
reused = set()


def released_net(net):
    name = released_nets.get(new_values.get(net))
    if name is None:
        return None
    found = block.findNet(db_name(name))
    if found is None or not any(iterm.getIoType() == "OUTPUT" for iterm in found.getITerms()):
        return None
    reused.add(found.getName())
    return found


# An input port reaches logic through its buffer, so a copied cell takes
# the buffer's output where the port's only load is a buffer
def port_net(name):
    net = block.findBTerm(name).getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
    if len(loads) == 1 and re.match(r"(BUF|HB)", loads[0].getInst().getMaster().getName()):
        outputs = [iterm.getNet() for iterm in loads[0].getInst().getITerms()
                   if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
        if outputs:
            return outputs[0]
    return net


def db_net(net):
    if net in net_map:
        return net_map[net]
    source = new_driven.get(net)
    if source is None:
        sys.exit(f"patch_cones: net {net} of the new netlist has no driver")
    if source[0] == "PORT":
        result = port_net(source[1])
    else:
        name, pin = source
        master, connections = new_cells[name]
        if is_boundary(master):
            inst = db_cells.get(base_name(name))
            if inst is None:
                sys.exit(f"patch_cones: {name} is not in the routed block")
            result = output_net(inst.findITerm(pin))
        elif released_net(net) is not None:
            result = released_net(net)
        else:
            result = copy_cell(net)
    net_map[net] = result
    return result


def copy_cell(net):
    name, _ = new_driven[net]
    master, connections = new_cells[name]
    counter[0] += 1
    inst = odb.dbInst.create(block, db.findMaster(master), f"{prefix}cell_{counter[0]}")
    created.append(inst)
    result = None
    for p, n in connections.items():
        if direction(master, p) == "OUTPUT":
            net_object = new_net()
            inst.findITerm(p).connect(net_object)
            net_map[n] = net_object
            if n == net:
                result = net_object
    for p, n in connections.items():
        if direction(master, p) != "OUTPUT":
            inst.findITerm(p).connect(db_net(n))
    return result


touched = set()
removed_loads = []
cone_cells = {}


def connect_endpoint(inst, pin, net):
    before = len(created)
    iterm = inst.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        iterm.disconnect()
        touched.add(old.getName())
        removed_loads.append(old.getName())
    iterm.connect(db_net(net))
    cone_cells[f"{inst.getName()}/{pin}"] = len(created) - before


# Each released net driven again loses its old driver, which the sweep
# below removes with its cone where nothing else loads it
for partner, net in redriven:
    target = block.findNet(db_name(partner))
    driver = next(iterm for iterm in target.getITerms() if iterm.getIoType() == "OUTPUT")
    spare = new_net()
    driver.disconnect()
    driver.connect(spare)
    removed_loads.append(spare.getName())
    built = copy_cell(net)
    for iterm in list(built.getITerms()):
        iterm.disconnect()
        iterm.connect(target)
    odb.dbNet.destroy(built)
    net_map[net] = target
    touched.add(target.getName())

for key in changed:
    name, pin = key
    if name == "PORT":
        sys.exit(f"patch_cones: output port {pin} changed, which this ECO does not handle")
    inst = db_cells[name]
    cell = next(n for n in new_cells if base_name(n) == name)
    connect_endpoint(inst, pin, new_cells[cell][1][pin])

for name in added_registers:
    cell = next(n for n in new_cells if base_name(n) == name)
    connect_endpoint(register_insts[name], "D", new_cells[cell][1]["D"])

# Released nets that a copied cell now loads (register outputs, ports and
# reused nets) gained a pin, so they are routed again as well
for inst in created:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            touched.add(iterm.getNet().getName())

# ----------------------------------------------------------------------------
# Sweep of the replaced logic
# ----------------------------------------------------------------------------
def has_load(net):
    if net.getBTermCount() > 0:
        return True
    return any(iterm.getIoType() != "OUTPUT" for iterm in net.getITerms())


# Nets are held by name, since one can be queued again after its
# destruction, and a destroyed object must not be touched. A new cell can
# be swept too, where it drives a released net whose loads all went.
removed = []
pending = list(removed_loads)
while pending:
    net = block.findNet(pending.pop())
    if net is None or has_load(net):
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if iterm.getIoType() != "OUTPUT" or is_boundary(inst.getMaster().getName()):
            continue
        outputs = [i for i in inst.getITerms() if i.getIoType() == "OUTPUT" and i.getNet() is not None]
        if any(has_load(i.getNet()) for i in outputs):
            continue
        inputs = [i.getNet() for i in inst.getITerms() if i.getIoType() == "INPUT" and i.getNet() is not None]
        if inst.getName() in start_names:
            removed.append(inst.getName())
        else:
            created[:] = [cell for cell in created if cell.getName() != inst.getName()]
        for output in outputs:
            touched.add(output.getNet().getName())
        odb.dbInst.destroy(inst)
        for input_net in inputs:
            touched.add(input_net.getName())
            pending.append(input_net.getName())
    if net.getITermCount() == 0 and net.getBTermCount() == 0:
        touched.discard(net.getName())
        odb.dbNet.destroy(net)

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it joins, found by a
# few rounds of averaging, and is legalized later with every start cell
# locked. A net of more than 40 pins is left out where the cell reads it,
# as its loads lie all over the block, but counts where the cell drives
# it: a driver placed by its inputs alone stood far from its loads.
positions = {}
new_set = {inst.getName() for inst in created}
for _ in range(30):
    for inst in created:
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getITermCount() > 40 and not iterm.isOutputSignal():
                continue
            for other in net.getITerms():
                other_inst = other.getInst()
                if other_inst.getName() == inst.getName():
                    continue
                if other_inst.getName() in new_set:
                    if other_inst.getName() in positions:
                        points.append(positions[other_inst.getName()])
                else:
                    points.append(centre(other_inst))
            for bterm in net.getBTerms():
                box = bterm.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        if points:
            positions[inst.getName()] = (sum(p[0] for p in points) / len(points),
                                         sum(p[1] for p in points) / len(points))

core = block.getCoreArea()
for inst in created:
    if inst.getName() not in positions:
        sys.exit(f"patch_cones: {inst.getName()} joins no placed cell")
    x, y = positions[inst.getName()]
    width = inst.getMaster().getWidth()
    x = min(max(int(x - width / 2), core.xMin()), core.xMax() - width)
    y = min(max(int(y), core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# ----------------------------------------------------------------------------
# Clock, scan enable and chain of each new register
# ----------------------------------------------------------------------------
def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


# The clock port behind a flop through buffers and inverters only, so that a
# new register hangs on an ungated leaf of its own root
def plain_root(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT"]
        if len(inputs) != 1 or not re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
            return None
        net = inputs[0].getNet()
    return None


def new_clock(name):
    cell = next(n for n in new_cells if base_name(n) == name)
    net = new_cells[cell][1]["CLK"]
    source = new_driven.get(net)
    if source is None or source[0] != "PORT":
        sys.exit(f"patch_cones: new register {cell} is not clocked straight from a port")
    return source[1]


flops = [inst for inst in block.getInsts()
         if inst.getMaster().getName().startswith(scan_flop) and inst.getName() not in new_set]
roots = {flop.getName(): plain_root(flop) for flop in flops}
sinks = []
stitches = []
for name in added_registers:
    inst = register_insts[name]
    root = new_clock(name)
    x, y = centre(inst)
    same = [flop for flop in flops if roots[flop.getName()] == root]
    if not same:
        sys.exit(f"patch_cones: no flop on an ungated leaf of {root}")
    nearest = min(same, key=lambda flop: (centre(flop)[0] - x) ** 2 + (centre(flop)[1] - y) ** 2)
    inst.findITerm("CLK").connect(nearest.findITerm("CLK").getNet())
    inst.findITerm("SE").connect(nearest.findITerm("SE").getNet())
    touched.add(nearest.findITerm("CLK").getNet().getName())
    touched.add(nearest.findITerm("SE").getNet().getName())

    # Into the chain just ahead of that flop
    scan_in = nearest.findITerm("SI")
    upstream = scan_in.getNet()
    scan_in.disconnect()
    inst.findITerm("SI").connect(upstream)
    scan_in.connect(output_net(inst.findITerm("QN")))
    touched.add(upstream.getName())
    sinks.append({"register": inst.getName(), "clock": root,
                  "leaf": nearest.findITerm("CLK").getNet().getName(), "beside": nearest.getName()})
    stitches.append({"register": inst.getName(), "ahead_of": nearest.getName()})

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
# Every net whose terminals changed loses its wires, so that only those are
# routed again
rewired = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
        rewired += 1

# ----------------------------------------------------------------------------
# Report and save
# ----------------------------------------------------------------------------
report = {
    "added_registers": added_registers,
    "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
    "cone_cells": cone_cells,
    "cells_added": sorted(inst.getName() for inst in created),
    "cells_removed": sorted(removed),
    "cells_renamed": renamed,
    "clock_sinks": sinks,
    "stitches": stitches,
    "nets_redriven": dict(redriven),
    "nets_rewired": sorted(touched),
    "nets_reused": sorted(reused),
}
os.makedirs(f"{out}/reports", exist_ok=True)
with open(f"{out}/reports/5_1_patch.json", "w") as handle:
    json.dump(report, handle, indent=1)
with open(f"{out}/reports/start_cells.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(start_names - set(removed))))
print(f"patch_cones: {len(created)} cells added, {len(removed)} removed, {len(sinks)} clock sinks added, "
      f"{len(reused)} released nets reused, {rewired} nets lose their wires")

odb.write_db(db, f"{out}/5_1_patch.odb.tmp")
os.replace(f"{out}/5_1_patch.odb.tmp", f"{out}/5_1_patch.odb")
