#!/usr/bin/env python3
# =============================================================================
# eco_wire.py : signal wire by layer, before and after an ECO
# =============================================================================
"""usage: eco_wire.py START.def FINAL.def"""

import re
import sys
from collections import defaultdict


def routes(path):
    """Wire length per layer in um, and each net's routing text."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    lengths = defaultdict(float)
    vias = defaultdict(int)
    nets = {}
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        name = block.split(None, 1)[0]
        start = block.find("+ ROUTED")
        wiring = block[start:] if start >= 0 else ""
        nets[name] = re.sub(r"\s+", " ", wiring)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring)[1:]:
            fields = statement.split()
            layer = fields[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            for via in re.findall(r"\)\s+(VIA\w+|\w+_VIA\w*)", statement):
                vias[via] += 1
    return lengths, vias, nets


before, vias_before, nets_before = routes(sys.argv[1])
after, vias_after, nets_after = routes(sys.argv[2])

changed = [name for name in nets_after if nets_before.get(name) != nets_after[name]]
print(f"{'layer':8s} {'start um':>12s} {'final um':>12s} {'added um':>10s}")
for layer in sorted(set(before) | set(after), key=lambda name: (len(name), name)):
    print(f"{layer:8s} {before[layer]:12.2f} {after[layer]:12.2f} {after[layer] - before[layer]:10.2f}")
total_before, total_after = sum(before.values()), sum(after.values())
print(f"{'all':8s} {total_before:12.2f} {total_after:12.2f} {total_after - total_before:10.2f}")
print()
print(f"{'via':12s} {'start':>8s} {'final':>8s} {'added':>7s}")
for via in sorted(set(vias_before) | set(vias_after)):
    print(f"{via:12s} {vias_before[via]:8d} {vias_after[via]:8d} {vias_after[via] - vias_before[via]:7d}")
print()
print(f"nets whose wiring differs: {len(changed)}")
for name in sorted(changed):
    print(f"  {name}")
