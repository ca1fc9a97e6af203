# Draws the routed layout for the README: macros, rails and the signal wiring of Metal1 to Metal4.
import os

import pya

SHOWN = {(8, 0), (10, 0), (30, 0), (50, 0)}   # Metal1 to Metal4, drawing datatype

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 650)
