#!/usr/bin/env python3
# =============================================================================
# abstract_compare.py : outline and pins against a released abstract
# =============================================================================
"""Compares the outline and pins of two abstract LEF views.

usage: abstract_compare.py REFERENCE CANDIDATE

The outline (FOREIGN, CLASS, ORIGIN, SIZE) and every pin (order, direction,
use, layers and shapes) must be equal. Any other difference, such as the
obstructions, is listed and does not fail the comparison.
"""

import re
import sys


def parse(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    macros = [line for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        sys.exit(f"ABSTRACT PINS FAIL: {path} holds {len(macros)} macros, 1 expected")
    start = lines.index(macros[0])
    outline = []
    pins = []
    other = []
    section = None
    pin = None
    for line in lines[start + 1:]:
        if line.startswith("END ") and pin is not None and line == f"END {pin[0]}":
            pins.append(pin)
            pin = None
            section = None
            continue
        if line.startswith("PIN "):
            pin = [line.split()[1], []]
            section = "pin"
            continue
        if line == "OBS":
            section = "obs"
            continue
        if section == "pin":
            pin[1].append(re.sub(r"\s+", " ", line))
        elif section == "obs":
            other.append(re.sub(r"\s+", " ", line))
        elif re.match(r"^(FOREIGN|CLASS|ORIGIN|SIZE|SYMMETRY|SITE)\b", line):
            outline.append(re.sub(r"\s+", " ", line))
        else:
            other.append(re.sub(r"\s+", " ", line))
    if not pins or not any(line.startswith("SIZE ") for line in outline):
        sys.exit(f"ABSTRACT PINS FAIL: {path} has no pins or no size")
    return outline, pins, other


reference = parse(sys.argv[1])
candidate = parse(sys.argv[2])
faults = []

if reference[0] != candidate[0]:
    faults.append(f"outline {reference[0]} became {candidate[0]}")

names_reference = [pin[0] for pin in reference[1]]
names_candidate = [pin[0] for pin in candidate[1]]
if names_reference != names_candidate:
    if sorted(names_reference) != sorted(names_candidate):
        gone = sorted(set(names_reference) - set(names_candidate))
        new = sorted(set(names_candidate) - set(names_reference))
        faults.append(f"pins missing {gone[:5]}, pins added {new[:5]}")
    else:
        faults.append("pins are listed in another order")
shapes = dict((pin[0], pin[1]) for pin in candidate[1])
for name, body in reference[1]:
    if name in shapes and shapes[name] != body:
        faults.append(f"pin {name} changed: {sorted(set(body) ^ set(shapes[name]))[:2]}")

differences = sorted(set(reference[2]) ^ set(candidate[2]))
for line in differences[:20]:
    side = "reference" if line in reference[2] else "candidate"
    print(f"other difference ({side} only): {line}")
print(f"other differences: {len(differences)} lines")

for fault in faults[:20]:
    print(fault)
if faults:
    print(f"ABSTRACT PINS FAIL: {len(faults)} differences in outline or pins")
    sys.exit(1)
print(f"ABSTRACT PINS PASS: outline equal, {len(names_reference)} pins equal in order, shape and layer")
