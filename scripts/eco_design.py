#!/usr/bin/env python3
# ==========================================================================
# eco_design.py : design description of the patched copy
# ==========================================================================
"""Writes the patched copy's design.json with its source paths under the copy."""

import json
import sys

source = sys.argv[1].rstrip("/")
with open(f"{source}/design.json") as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{source}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = f"{source}/{design['model']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
design["flow"]["sdc"] = list(design["flow"]["sdc"])

json.dump(design, sys.stdout, indent=2)
print()
