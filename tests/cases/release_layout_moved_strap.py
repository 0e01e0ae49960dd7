import sys

import klayout.db as db

# The final GDS with its largest TopMetal1 shape in the top cell, a supply
# strap, moved 2 um east and 2 um north. Nothing else changes.

source, target = sys.argv[1:]

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
topmetal1 = layout.layer(126, 0)
shapes = top.shapes(topmetal1)
if shapes.is_empty():
    print("no TopMetal1 shape in the top cell of %s" % source)
    sys.exit(1)

largest = max(shapes.each(), key=lambda shape: (shape.bbox().area(), shape.bbox().left, shape.bbox().bottom))
box = largest.dbbox()
step = int(round(2.0 / layout.dbu))
shapes.transform(largest, db.Trans(step, step))

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(target, save)
print("moved the TopMetal1 (126/0) shape at (%.3f, %.3f) to (%.3f, %.3f) um by 2 um east and north, into %s"
      % (box.left, box.bottom, box.right, box.top, target))
