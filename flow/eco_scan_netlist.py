#!/usr/bin/env python3
# =============================================================================
# eco_scan_netlist.py : new netlist with the layout's scan flip-flops
# =============================================================================
"""Gives the synthesized netlist of the change the scan structure of the layout.

Every flip-flop that the layout holds takes the layout's cell and its SI and
SE signals, and each scan output is driven by its chain's last flip-flop, so
that only the functional change differs from the layout. New flip-flops stay
plain and are stitched by the ECO stage.

usage: eco_scan_netlist.py NETLIST CHAINS OUT
"""

import re
import sys

netlist_file, chains_file, out_file = sys.argv[1:4]

# Layout flip-flops: name -> (cell, SI source kind, source)
layout = {}
scan_out = {}
with open(chains_file) as handle:
    for line in handle:
        field = line.rstrip("\n").split("\t")
        if field[0] == "flop":
            name, cell, kind, source, inversions = field[1], field[2], field[3], field[4], int(field[5])
            if inversions % 2:
                sys.exit(f"scan input of {name} is inverted on the way; not handled")
            layout[name.replace("\\", "")] = (cell, kind, source.replace("\\", ""))
        elif field[0] == "port":
            scan_out[field[1]] = field[4].replace("\\", "")

text = open(netlist_file).read()
cell_pattern = re.compile(r"^  (\S+) (\\\S+|\S+)\s*\(\n(.*?)\n  \);\n", re.M | re.S)

# Output net of every flip-flop
flop_output = {}
missing_output = []
for match in cell_pattern.finditer(text):
    cell, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if cell.startswith("DFF"):
        output = re.search(r"\.QN\(([^)]*)\)", pins)
        if output and output.group(1).strip():
            flop_output[name] = output.group(1).strip()
        else:
            missing_output.append(name)

extra_wires = []
for name in missing_output:
    wire = f"eco_scan_{len(extra_wires)}"
    flop_output[name] = wire
    extra_wires.append(wire)


def signal(kind, source):
    if kind == "port":
        return source
    if source not in flop_output:
        sys.exit(f"scan source {source} is not in the new netlist")
    return flop_output[source]


swapped = 0
new_flops = []


def rewrite(match):
    global swapped
    cell, escaped, pins = match.group(1), match.group(2), match.group(3)
    name = escaped.lstrip("\\")

    # Scan outputs from the chains' last flip-flops
    port = re.search(r"\.Y\((scan_out\[\d+\])\)", pins)
    if port and port.group(1) in scan_out:
        driver = flop_output[scan_out[port.group(1)]]
        pins = re.sub(r"\.A\([^)]*\)", f".A({driver})", pins)
        return f"  {cell} {escaped} (\n{pins}\n  );\n"

    if not cell.startswith("DFF"):
        return match.group(0)
    if name not in layout:
        new_flops.append(name)
        return match.group(0)

    twin, kind, source = layout[name]
    if name in missing_output:
        pins = pins.rstrip(",") + f",\n    .QN({flop_output[name]})"
    pins = pins.rstrip() + f",\n    .SE(scan_en),\n    .SI({signal(kind, source)})"
    swapped += 1
    return f"  {twin} {escaped} (\n{pins}\n  );\n"


text = cell_pattern.sub(rewrite, text)
if extra_wires:
    declarations = "".join(f"  wire {wire};\n" for wire in extra_wires)
    text = text.replace(";\n", ";\n" + declarations, 1)

absent = sorted(set(layout) - set(flop_output))
if absent:
    sys.exit(f"{len(absent)} layout flip-flops are not in the new netlist, such as {absent[0]}")

with open(out_file, "w") as handle:
    handle.write(text)
print(f"{swapped} flip-flops take the layout's scan cells, {len(new_flops)} are new:")
for name in new_flops:
    print(f"  {name}")
