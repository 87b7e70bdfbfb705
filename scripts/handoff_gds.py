# =============================================================================
# handoff_gds.py : GDS top cell and outline against the abstract
# =============================================================================

import re
import sys

import klayout.db as db

gds_file, lef_file = sys.argv[1:3]

layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]

lef = open(lef_file).read()
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef)
width, height = float(size.group(1)), float(size.group(2))

failures = []
if tops != ["usedom_cdr"]:
    failures.append(f"top cells are {tops}, not usedom_cdr alone")
else:
    box = layout.top_cell().dbbox()
    print(f"top cell usedom_cdr: {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{layout.cells()} cells, {layout.layers()} layers")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 \
            or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"GDS reaches beyond the abstract's {width:.3f} x {height:.3f} um")

for failure in failures:
    print(f"ERROR: {failure}")
print("HANDOFF GDS FAIL" if failures else "HANDOFF GDS PASS")
sys.exit(1 if failures else 0)
