import csv
import sys

import klayout.db as db

# GDS PATCHES
# The kit's deck finds notches that the detailed router's rules leave out. Each row of the patch list
# fills one notch with a rectangle on the layer of the net that owns it, so that its shapes merge. The
# shapes that a rectangle touches must already form one polygon, so that a patch can't join two nets.
source, patches, target = sys.argv[1:4]
layers = {"Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0)}

layout = db.Layout()
layout.read(source)
top = layout.top_cells()
if len(top) != 1:
    sys.exit("FAIL gds_patch: %d top cells in %s" % (len(top), source))
top = top[0]

count = 0
with open(patches) as file:
    rows = [row for row in csv.reader(file) if row and not row[0].startswith("#")]
for row in rows:
    if len(row) != 7:
        sys.exit("FAIL gds_patch: unread row %s" % row)
    net, layer_name, x1, y1, x2, y2, reason = row
    if layer_name not in layers:
        sys.exit("FAIL gds_patch: no GDS layer for %s" % layer_name)
    layer = layout.layer(*layers[layer_name])
    box = db.DBox(float(x1), float(y1), float(x2), float(y2)).to_itype(layout.dbu)

    # The shapes under the patch, flattened from the top cell
    shapes = db.Region(top.begin_shapes_rec_touching(layer, box)).merged()
    touched = shapes.interacting(db.Region(box))
    if touched.count() != 1:
        sys.exit("FAIL gds_patch: the %s patch of %s at %s touches %d polygons, not one"
                 % (layer_name, net, box, touched.count()))
    top.shapes(layer).insert(box)
    count += 1
    print("gds_patch: %s patch of %s at (%s %s) to (%s %s), %s" % (layer_name, net, x1, y1, x2, y2, reason))

layout.write(target)
print("gds_patch: %d patches written into %s" % (count, target))
