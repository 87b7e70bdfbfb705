#!/usr/bin/env python3
# =============================================================================
# eco_splice.py : changed register cones into the layout netlist
# =============================================================================
"""Builds the netlist that the ECO takes into the routed database.

The layout's own netlist is the base, so every register whose logic did not
change keeps its cells exactly. Registers of the changed modules whose input
cone differs between the synthesis of release 1.0 and that of the patched
RTL, and registers that are new, take their cone from the new synthesis.
The cone's leaves (flip-flop and macro outputs, ports) are wired to the
layout's nets of the same instance pins. Logic of the layout that then
drives nothing is left out.

usage: eco_splice.py LAYOUT.v OLD_SYNTH.v NEW_SYNTH.v OUT.v PREFIX...
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L"}

layout_file, old_file, new_file, out_file = sys.argv[1:5]
prefixes = sys.argv[5:]


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("{"):
        return "{" + ",".join(clean(part) for part in name.strip("{}").split(",")) + "}"
    return name[1:].strip() if name.startswith("\\") else name


# A macro's bus pin is a concatenation of nets, most significant first
def members(net):
    return net.strip("{}").split(",") if net.startswith("{") else [net]


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    header = text[:text.index(");", text.index("module")) + 2]
    declarations = []
    cells = {}
    order = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "wire", "inout"):
            declarations.append(statement)
            continue
        if word == "assign":
            sys.exit(f"{path}: assign statements are not handled")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"{path}: cannot read '{statement[:80]}'")
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", pins):
            if net.strip():
                connections[pin] = clean(net)
        cells[name] = (master, connections)
        order.append(name)
    return header, declarations, cells, order


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_leaf_cell(master):
    return is_register(master) or master.startswith(("fakeram", "ICG"))


def drivers_of(cells):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeram") and pin.startswith("rd_out"):
                for index, member in enumerate(members(net)):
                    driver[member] = (name, f"{pin}:{index}")
    return driver


_, _, old_cells, _ = read_netlist(old_file)
_, _, new_cells, _ = read_netlist(new_file)
header, declarations, layout_cells, layout_order = read_netlist(layout_file)

old_driver = drivers_of(old_cells)
new_driver = drivers_of(new_cells)
layout_driver = drivers_of(layout_cells)


# -----------------------------------------------------------------------------
# Cone signatures
# -----------------------------------------------------------------------------
def signature(net, cells, driver, memo):
    if net in memo:
        return memo[net]
    if net not in driver:
        memo[net] = ("port", net)
        return memo[net]
    name, pin = driver[net]
    master, pins = cells[name]
    if is_leaf_cell(master):
        memo[net] = ("leaf", name, pin)
        return memo[net]
    memo[net] = ("pending",)
    inputs = tuple(sorted((p, signature(n, cells, driver, memo))
                          for p, n in pins.items() if p not in OUTPUT_PINS))
    memo[net] = ("cell", master.rsplit("_ASAP7", 1)[0], pin, inputs)
    return memo[net]


def cone_inputs(pins):
    return {p: n for p, n in pins.items() if p not in OUTPUT_PINS and p not in ("CLK", "SE", "SI")}


old_memo = {}
new_memo = {}
targets = []
for name, (master, pins) in new_cells.items():
    if not is_register(master) or not name.startswith(tuple(prefixes)):
        continue
    if name not in old_cells:
        targets.append(name)
        continue
    old_pins = old_cells[name][1]
    for pin, net in cone_inputs(pins).items():
        if signature(net, new_cells, new_driver, new_memo) != \
           signature(old_pins.get(pin, ""), old_cells, old_driver, old_memo):
            targets.append(name)
            break

new_registers = [name for name in targets if name not in layout_cells]
changed_registers = [name for name in targets if name in layout_cells]


# -----------------------------------------------------------------------------
# Cone copy
# -----------------------------------------------------------------------------
# Leaves take the layout's net on the same instance pin. A port keeps its name.
def layout_net(name, pin):
    pin, index = pin.split(":")
    if name not in layout_cells or pin not in layout_cells[name][1]:
        sys.exit(f"leaf {name}/{pin} has no net in the layout")
    return members(layout_cells[name][1][pin])[int(index)]


copied = {}
net_map = {}


def map_net(net):
    if net in net_map:
        return net_map[net]
    if net not in new_driver:
        net_map[net] = net
        return net
    name, pin = new_driver[net]
    master, pins = new_cells[name]
    if is_leaf_cell(master):
        if name in new_registers:
            net_map[net] = f"eco_{net}"
        else:
            net_map[net] = layout_net(name, pin)
        return net_map[net]
    net_map[net] = f"eco_{net}"
    if name not in copied:
        copied[name] = None
        copied[name] = (master, {p: map_net(n) for p, n in pins.items()})
    return net_map[net]


for name in targets:
    master, pins = new_cells[name]
    for pin, net in cone_inputs(pins).items():
        map_net(net)

cells = dict(layout_cells)
order = list(layout_order)

for name in changed_registers:
    master, pins = cells[name]
    pins = dict(pins)
    for pin, net in cone_inputs(new_cells[name][1]).items():
        pins[pin] = map_net(net)
    cells[name] = (master, pins)

for name in new_registers:
    master, pins = new_cells[name]
    cells[name] = (master, {p: (n if p in OUTPUT_PINS else map_net(n)) for p, n in pins.items()})
    order.append(name)

for name, (master, pins) in copied.items():
    cell_name = f"eco_{name}"
    cells[cell_name] = (master, pins)
    order.append(cell_name)

# Outputs of new registers
for name in new_registers:
    master, pins = cells[name]
    cells[name] = (master, {p: (f"eco_{n}" if p in OUTPUT_PINS else n) for p, n in pins.items()})

# -----------------------------------------------------------------------------
# Layout logic left without a load
# -----------------------------------------------------------------------------
ports = set()
for statement in declarations:
    if statement.startswith(("input", "output", "inout")):
        ports.update(clean(word) for word in re.split(r"[\s,]+", statement)[1:] if word and not word.startswith("["))

def unloaded(cells):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                for member in members(net):
                    loads[member] = loads.get(member, 0) + 1
    dead = []
    for name, (master, pins) in cells.items():
        if is_leaf_cell(master):
            continue
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if outputs and all(loads.get(net, 0) == 0 and net.split("[")[0] not in ports for net in outputs):
            dead.append(name)
    return dead


# Cells that drove nothing in the layout already stay as they are
idle_before = set(unloaded(layout_cells))

removed = []
while True:
    dead = [name for name in unloaded(cells) if name in layout_cells and name not in idle_before]
    if not dead:
        break
    for name in dead:
        del cells[name]
        removed.append(name)


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------
def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def net_text(net):
    if net.startswith("{"):
        return "{" + ", ".join(net_text(member) for member in members(net)) + "}"
    base = net.split("[")[0]
    if base in ports and "[" in net:
        return net
    return escape(net)


wires = set()
for name, (master, pins) in cells.items():
    for net in pins.values():
        if net.startswith("eco_"):
            wires.add(net)

with open(out_file, "w") as handle:
    handle.write(header + "\n")
    for statement in declarations:
        handle.write(f" {statement};\n")
    for wire in sorted(wires):
        handle.write(f" wire {escape(wire)};\n")
    for name in order:
        if name not in cells:
            continue
        master, pins = cells[name]
        connections = ",\n    ".join(f".{pin}({net_text(net)})" for pin, net in pins.items())
        handle.write(f" {master} {escape(name)} ({connections});\n")
    handle.write("endmodule\n")

print(f"{len(new_registers)} new registers, {len(changed_registers)} registers with a changed cone, "
      f"{len(copied)} cells copied, {len(removed)} layout cells left out")
for name in changed_registers:
    print(f"  changed {name}")
for name in removed:
    print(f"  left out {name}")
