import sys

import klayout.db as db

# The die's bounding box and its notched northeast quarter, from the routed DEF's outline.
WINDOW_UM = 20.0
NAMES = {
    (1, 0): "Activ",
    (5, 0): "GatPoly",
    (6, 0): "Cont",
    (8, 0): "Metal1",
    (19, 0): "Via1",
    (10, 0): "Metal2",
    (29, 0): "Via2",
    (30, 0): "Metal3",
    (49, 0): "Via3",
    (50, 0): "Metal4",
    (66, 0): "Via4",
    (67, 0): "Metal5",
    (125, 0): "TopVia1",
    (126, 0): "TopMetal1",
    (133, 0): "TopVia2",
    (134, 0): "TopMetal2",
}
# The outline itself runs along the notch.
BOUNDARY = (189, 4)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: handoff_notch.py GDS")
path = sys.argv[1]

# LAYOUT
layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(f"can't read {path}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{path} has {len(tops)} top cells")
top = tops[0]
box = top.dbbox()
notch = db.DBox(box.center().x, box.center().y, box.right, box.top)
print(f"notch: {top.name} is {box.width():.2f} by {box.height():.2f} um, notch x {notch.left:.2f} to "
      f"{notch.right:.2f}, y {notch.bottom:.2f} to {notch.top:.2f}")

# CLEARANCE
# Every drawn layer is searched in a strip along the notch's two inner edges. Nothing may lie in
# the notch, and the least gap between a shape and the notch is the block's clearance there.
search = db.DBox(notch.left - WINDOW_UM, notch.bottom - WINDOW_UM, notch.right, notch.top)
notch_region = db.Region(notch.to_itype(layout.dbu))
inside_total = 0
rows = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) == BOUNDARY:
        continue
    region = db.Region(top.begin_shapes_rec_touching(index, search)) & db.Region(search.to_itype(layout.dbu))
    region.flatten()
    region.merge()
    if region.is_empty():
        continue
    inside = region & notch_region
    inside_total += inside.count()
    gaps = []
    for polygon in region.each():
        shape = polygon.bbox().to_dtype(layout.dbu)
        dx = max(notch.left - shape.right, 0.0)
        dy = max(notch.bottom - shape.top, 0.0)
        gaps.append((dx * dx + dy * dy) ** 0.5 if dx > 0 and dy > 0 else max(dx, dy))
    name = NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
    rows.append((min(gaps), name, len(gaps), inside.count()))
    if inside.count():
        print(f"notch: {name} has {inside.count()} shapes inside the notch")

for gap, name, count, inside in sorted(rows):
    print(f"clearance: {name:<10} {gap:8.3f} um from the notch, {count} merged shapes within {WINDOW_UM:.0f} um")
if not rows:
    fail(f"{path} has no shapes within {WINDOW_UM:.0f} um of the notch, so its outline is not the one expected")
if inside_total:
    fail(f"{path} draws {inside_total} shapes inside the notch")
print(f"pass  nothing of {top.name} lies in the notch; the nearest shape is {min(rows)[0]:.3f} um from it, on {min(rows)[1]}")
