import sys

import klayout.lay as lay

# ROUTING LAYERS
# Only M2 to M7 are drawn; the implant and well layers of the cells and the
# M8 and M9 straps would cover them.
routing_layers = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in routing_layers
    layer.next()
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1160)
