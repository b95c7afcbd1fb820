# ----------------------------------------------------------------------------
# handoff_gds.py
# Opens the hand-off GDS and checks its top cell
# ----------------------------------------------------------------------------

import re
import sys

import klayout.db as db

gds, lef, design = sys.argv[1:4]

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
failures = []
if tops != [design]:
    failures.append(f"top cells {tops}, expected [{design}]")

# The outline must lie inside the abstract's, and fill most of it.
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read())
width, height = float(size.group(1)), float(size.group(2))
if design in tops:
    box = layout.cell(design).dbbox()
    print(f"GDS       {design} {box.width():.3f} x {box.height():.3f} um from "
          f"({box.left:.3f}, {box.bottom:.3f}), LEF {width:.3f} x {height:.3f} um")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        failures.append(f"outline {box} outside the LEF's 0 0 {width} {height}")
    if box.width() < 0.9 * width or box.height() < 0.9 * height:
        failures.append(f"outline {box} covers less than 90% of the LEF's")

# The SRAM abstracts have no layout and are streamed as empty cells.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"GDS       {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"READBACK {'FAILED' if failures else 'PASSED'} (GDS)")
sys.exit(1 if failures else 0)
