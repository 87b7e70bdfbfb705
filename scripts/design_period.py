#!/usr/bin/env python3
# ==========================================================================
# design_period.py : design description at another clock period
# ==========================================================================
"""usage: design_period.py DESIGN.json CLOCK PERIOD_NS"""

import json
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)

path, clock, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(path) as handle:
    design = json.load(handle)

matches = [entry for entry in design["clocks"] if entry["port"] == clock]
if len(matches) != 1:
    sys.exit(f"design_period.py: {len(matches)} clocks named {clock} in {path}")

# The period that the bench applies; the target stays the specification's
matches[0]["period_ns"] = period
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
