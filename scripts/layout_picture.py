import os
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 8):
    sys.exit("usage: layout_picture.py GDS PNG LAYER_PROPERTIES [X0 Y0 X1 Y1]")
gds, png, properties = sys.argv[1:4]
window = [float(value) for value in sys.argv[4:]]

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

# MARKS
# MARKS names a file of "name x0 y0 x1 y1" lines in um, drawn as red frames a few um larger than the
# cells, so that cells of a few um show at the picture's scale.
markers = []
marks = os.environ.get("MARKS", "")
if marks:
    for line in open(marks):
        words = line.split()
        if len(words) != 5:
            sys.exit(f"layout_picture.py: unread line in {marks}: {line.strip()}")
        x0, y0, x1, y1 = (float(word) for word in words[1:])
        marker = lay.Marker(view)
        marker.set(db.DBox(x0 - 4, y0 - 4, x1 + 4, y1 + 4))
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 2
        markers.append(marker)
    if not markers:
        sys.exit(f"layout_picture.py: no marks in {marks}")

# ROUTING LAYERS
# Metal1 to TopMetal1 and the cell outlines, without the front-end layers that hide the wiring.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

# A window, in um, fills the picture's width.
if window:
    x0, y0, x1, y1 = window
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    width = 2400
    height = max(200, round(width * (y1 - y0) / (x1 - x0)))
    view.save_image(png, width, height)
else:
    view.zoom_fit()
    view.save_image(png, 2400, 620)
