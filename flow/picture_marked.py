# Draws the routed layout with the spare cells and the decap cells marked, for the integration notes.
import os
import re

import pya

SHOWN = {(8, 0), (10, 0), (30, 0)}   # Metal1 to Metal3, drawing datatype
MARKS = {
    "spare": ((1000, 0), 0xD00000, 12.0),   # marker layer, colour, box size in um
    "decap": ((1001, 0), 0x0050E0, 5.0),
}

# Component places from the routed DEF
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
places = {kind: [] for kind in MARKS}
for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.groups()
    if name.startswith("spare_"):
        places["spare"].append((int(x) / units, int(y) / units))
    elif master.startswith("sg13g2_decap_"):
        places["decap"].append((int(x) / units, int(y) / units))
for kind, found in places.items():
    if not found:
        raise SystemExit(f"picture: no {kind} cell found in {os.environ['DEF']}")

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], 0)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layer, properties)
    layer.next()

for kind, ((number, datatype), colour, size) in MARKS.items():
    index = layout.layer(number, datatype)
    for x, y in places[kind]:
        top.shapes(index).insert(pya.DBox(x, y, x + size, y + size))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PICTURE"], 800, 650)
print(f"picture: {len(places['spare'])} spare cells and {len(places['decap'])} decap cells marked")
