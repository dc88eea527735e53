import os
import sys

import klayout.db as db

folder = os.environ.get("VIEWS_DIR", "")
lef = os.path.join(folder, "dpd.lef")
gds = os.path.join(folder, "dpd.gds")
for path in (lef, gds):
    if not os.path.isfile(path):
        sys.exit(f"views_read: no view {path}")


def top_cell(layout, view):
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "dpd":
        sys.exit(f"views_read: {view} has the top cells {[cell.name for cell in tops]}, not dpd alone")
    return tops[0]


# ABSTRACT
abstract = db.Layout()
abstract.read(lef)
top = top_cell(abstract, "dpd.lef")
outline = top.dbbox()
print(f"views_read: dpd.lef, cell {top.name}, outline {outline.width():.3f} x {outline.height():.3f} um")
names = set()
for index in abstract.layer_indexes():
    name = abstract.get_info(index).name
    count = top.shapes(index).size()
    if count:
        names.add(name)
        print(f"views_read:   {name:10s} {count:5d} shapes")
if not {"M4.PIN", "M5.PIN", "M9.PIN"} <= names:
    sys.exit("views_read: dpd.lef has no pins on one of M4, M5 and M9")
missing = {f"M{level}.OBS" for level in range(1, 9)} - names
if missing:
    sys.exit(f"views_read: dpd.lef has no obstruction on {sorted(missing)}")

# LAYOUT
layout = db.Layout()
layout.read(gds)
top = top_cell(layout, "dpd.gds")
box = top.dbbox()
drawn = [index for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty()]
print(f"views_read: dpd.gds, top cell {top.name}, {layout.cells()} cells, {len(drawn)} layers drawn, "
      f"bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
if box.left < -1e-3 or box.bottom < -1e-3 or box.right > outline.right + 1e-3 or box.top > outline.top + 1e-3:
    sys.exit("views_read: dpd.gds reaches beyond the abstract's outline")
