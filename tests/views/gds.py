import re
import sys

import klayout.db as db

views = sys.argv[1]
with open(f"{views}/pcu.lef") as lef:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
if not size:
    print("VIEWS GDS FAIL: no SIZE in the abstract")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(f"{views}/pcu.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != ["pcu"]:
    print(f"VIEWS GDS FAIL: top cells {tops}")
    sys.exit(1)
box = layout.top_cell().dbbox()
print(f"top cell pcu {box.width():.3f} x {box.height():.3f} um, abstract {width:.3f} x {height:.3f} um, "
      f"{layout.cells()} cells")

# The abstract covers the die; the layout's bounding box must match it.
if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
    print("VIEWS GDS FAIL: layout and abstract differ in size")
    sys.exit(1)
print("VIEWS GDS PASS")
