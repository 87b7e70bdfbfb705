#!/usr/bin/env python3
# =============================================================================
# lef_compare.py : abstract views of two releases compared
# =============================================================================
"""Compares two abstract LEF views line by line, after the comments.

usage: lef_compare.py REFERENCE CANDIDATE
"""

import sys


def body(path):
    with open(path) as handle:
        lines = [line.rstrip() for line in handle]
    kept = [line for line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not any(line.startswith("MACRO ") for line in kept):
        sys.exit(f"ABSTRACT UNCHANGED FAIL: {path} holds no MACRO")
    return kept


reference = body(sys.argv[1])
candidate = body(sys.argv[2])
differences = [
    (index + 1, old, new)
    for index, (old, new) in enumerate(zip(reference, candidate))
    if old != new
]
if len(reference) != len(candidate):
    differences.append((min(len(reference), len(candidate)) + 1, f"{len(reference)} lines", f"{len(candidate)} lines"))

if differences:
    for line, old, new in differences[:10]:
        print(f"line {line}: {old!r} became {new!r}")
    print(f"ABSTRACT UNCHANGED FAIL: {len(differences)} lines differ")
    sys.exit(1)
pins = sum(1 for line in reference if line.lstrip().startswith("PIN "))
print(f"ABSTRACT UNCHANGED PASS: {len(reference)} lines, {pins} pins")
