# Draws the floorplan of the routed layout with the spare cells and the decap cells marked, for the
# integration notes. The layout's own layers are hidden, and the die, the macros, the spares and the decap
# are drawn on marker layers, each cell as a box large enough to see.
import os
import re

import pya

MARKS = {
    "die": ((1000, 0), 0xF0F0F0, None),     # marker layer, colour, box size in um (None: the cell's own)
    "macro": ((1001, 0), 0xA0A0A0, None),
    "decap": ((1002, 0), 0x2060E0, 4.0),
    "spare": ((1003, 0), 0xD00000, 10.0),
}

# Component places from the routed DEF
text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
places = {kind: [] for kind in MARKS}
places["die"].append(tuple(int(value) / units for value in die.groups()))
for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.groups()
    x, y = int(x) / units, int(y) / units
    if name.startswith("spare_"):
        places["spare"].append((x, y, x + MARKS["spare"][2], y + MARKS["spare"][2]))
    elif master.startswith("sg13g2_decap_"):
        places["decap"].append((x, y, x + MARKS["decap"][2], y + MARKS["decap"][2]))
    elif master.startswith("RM_IHPSG13"):
        places["macro"].append(None)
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
    properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

# Macro outlines from their instances in the GDS
places["macro"] = []
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        box = instance.dbbox()
        places["macro"].append((box.left, box.bottom, box.right, box.top))
if len(places["macro"]) != 8:
    raise SystemExit(f"picture: {len(places['macro'])} macros found in the GDS, 8 expected")

for kind, ((number, datatype), colour, size) in MARKS.items():
    index = layout.layer(number, datatype)
    for box in places[kind]:
        top.shapes(index).insert(pya.DBox(*box))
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
