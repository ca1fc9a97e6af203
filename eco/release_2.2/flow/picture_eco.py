# Draws the floorplan of the ECO's routed layout with the spares that the connection table uses, the
# unused spares and the wires of the nets that the ECO routed again, for the integration notes. The
# layout's own layers are hidden and everything is drawn on marker layers.
import os
import re

import pya

MARKS = {
    "die": ((1000, 0), 0xF0F0F0),
    "macro": ((1001, 0), 0xA0A0A0),
    "spare": ((1002, 0), 0xF0B0B0),
    "wire": ((1003, 0), 0x1060D0),
    "used": ((1004, 0), 0xD00000),
}
SPARE_BOX = 6.0       # um, an unused spare
USED_BOX = 16.0       # um, a spare of the table
WIRE_WIDTH = 3.0      # um, drawn width of a rerouted wire

text = open(os.environ["DEF"]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
places = {kind: [] for kind in MARKS}
places["die"].append(tuple(int(value) / units for value in die.groups()))

# Spares of the table
used = set()
for line in open(os.environ["TABLE"]):
    fields = line.split()
    if len(fields) == 6 and fields[0].startswith("spare_"):
        used.add(fields[0])
if not used:
    raise SystemExit(f"picture: no spare in {os.environ['TABLE']}")

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
for match in re.finditer(r"- (\S+) (\S+)\s+(?:\+ \w+ )*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.groups()
    x, y = int(x) / units, int(y) / units
    if name in used:
        places["used"].append((x - USED_BOX / 2, y - USED_BOX / 2, x + USED_BOX / 2, y + USED_BOX / 2))
    elif name.startswith("spare_"):
        places["spare"].append((x, y, x + SPARE_BOX, y + SPARE_BOX))
if len(places["used"]) != len(used):
    raise SystemExit(f"picture: {len(used) - len(places['used'])} spares of the table are not in the DEF")

# Wires of the nets routed again, a box for every segment
rerouted = set()
for name in os.environ["NETS"].split():
    rerouted |= {line.strip() for line in open(name) if line.strip()}
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
for statement in nets.split(";"):
    head = statement.split(None, 2)
    if len(head) < 2 or head[0] != "-" or head[1].replace("\\", "") not in rerouted:
        continue
    for path in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
        half = WIRE_WIDTH / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            places["wire"].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
if not places["wire"]:
    raise SystemExit("picture: no wire of a rerouted net found")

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

for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        box = instance.dbbox()
        places["macro"].append((box.left, box.bottom, box.right, box.top))
if len(places["macro"]) != 10:
    raise SystemExit(f"picture: {len(places['macro'])} macros found in the GDS, 10 expected")

for kind, ((number, datatype), colour) in MARKS.items():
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
print(f"picture: {len(places['used'])} spares of the table, {len(places['spare'])} unused spares and "
      f"{len(places['wire'])} wire segments of {len(rerouted)} rerouted nets marked")
