#!/usr/bin/env python3
# =============================================================================
# vcd_window.py : one pin-level VCD file for each dumped window
# =============================================================================
"""Split a VCD of the flat netlist at its $dumpoff and $dumpon marks.

Each stretch from $dumpvars or $dumpon to the next $dumpoff goes to the next
output file, starting with the values that the mark dumped. The simulator
dumps the nets of the netlist, while the power tool reads activity at cell
pins, so every pin is declared in the header as an alias of its net.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
CONCATENATION = re.compile(r"^\{(.*)\}$", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def read_pins(netlist):
    text = open(netlist).read()
    body = text[text.index(");") + 2:]
    instances = []
    for cell, name, connections in INSTANCE.findall(body):
        if cell in KEYWORDS:
            continue
        pins = []
        for pin, net in CONNECTION.findall(connections):
            bits = CONCATENATION.match(net)
            if bits:
                # A bus pin, most significant bit first
                nets = [bit.strip() for bit in bits.group(1).split(",")]
                pins += [(f"{pin}[{len(nets) - 1 - index}]", bit) for index, bit in enumerate(nets)]
            elif net:
                pins.append((pin, net))
        instances.append((name.lstrip("\\"), pins))
    if not instances:
        sys.exit(f"{netlist}: no cell instances found")
    return instances


def pin_aliases(instances, codes):
    lines = []
    for name, pins in instances:
        aliases = [f"$var wire 1 {codes[net]} {pin} $end\n" for pin, net in pins if net in codes]
        if aliases:
            lines.append(f"$scope module {name} $end\n")
            lines.extend(aliases)
            lines.append("$upscope $end\n")
    return "".join(lines)


def split(netlist, source, targets):
    instances = read_pins(netlist)
    definitions = []
    codes = {}
    header = None
    aliased = False
    time_line = "#0\n"
    output = None
    skipping = False
    written = 0

    with open(source) as vcd:
        for line in vcd:
            # Header, with the pins added inside the netlist's own scope
            if header is None:
                word = line.split()
                if word[:1] == ["$var"] and word[2] == "1":
                    codes[word[4]] = word[3]
                elif word[:1] == ["$upscope"] and codes and not aliased:
                    definitions.append(pin_aliases(instances, codes))
                    aliased = True
                definitions.append(line)
                if "$enddefinitions" in line:
                    header = "".join(definitions)
                continue

            # Windows
            word = line.strip()
            if skipping:
                skipping = word != "$end"
                continue

            if word.startswith("#"):
                time_line = line
                if output:
                    output.write(line)
            elif word.startswith(("$dumpvars", "$dumpon")):
                if written == len(targets):
                    sys.exit(f"{source}: more windows than output files")
                output = open(targets[written], "w")
                output.write(header)
                output.write(time_line)
                output.write("$dumpvars\n")
                written += 1
            elif word.startswith("$dumpoff"):
                if output:
                    output.close()
                    output = None
                skipping = True
            elif output:
                output.write(line)

    if output:
        output.close()
    if written != len(targets):
        sys.exit(f"{source}: {written} windows, {len(targets)} expected")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: vcd_window.py NETLIST.v DUMP.vcd WINDOW.vcd...")
    split(sys.argv[1], sys.argv[2], sys.argv[3:])
