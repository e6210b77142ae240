import sys

import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: layout_picture.py GDS PNG LAYER_PROPERTIES")
gds, png, properties = sys.argv[1:]

view = lay.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(properties)
view.max_hier()

# ROUTING LAYERS
# Metal1 to TopMetal1 and the cell outlines, without the front-end layers that hide the wiring.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()

view.zoom_fit()
view.save_image(png, 2400, 620)
