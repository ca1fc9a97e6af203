#!/usr/bin/env python3
import os
import sys

import klayout.db as db


def fail(message):
    print(f"HANDOFF FAIL gds: {message}")
    sys.exit(1)


def lef_pins(path):
    """SIZE in microns and {pin: [(layer, (x0, y0, x1, y1))]} of the abstract's one macro."""
    size = None
    pins = {}
    pin = layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin].append((layer, tuple(float(word) for word in words[1:5])))
    if size is None or not pins:
        fail(f"{path}: no SIZE or no PIN")
    return size, pins


def pin_datatypes(layer_map):
    """(layer, datatype) of each layer's pin shapes in the kit's map."""
    pairs = {}
    for line in open(layer_map):
        words = line.split()
        if len(words) >= 4 and not words[0].startswith("#") and words[1] == "PIN,LEFPIN":
            pairs[words[0]] = (int(words[2]), int(words[3]))
    return pairs


def main():
    if len(sys.argv) != 3:
        fail("usage: gds_view.py GDS LEF")
    gds, lef = sys.argv[1:]
    for path in (gds, lef):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    if not os.path.isfile(layer_map):
        fail(f"cannot read the kit's layer map {layer_map}")
    size, pins = lef_pins(lef)
    datatypes = pin_datatypes(layer_map)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "abelia_gdc":
        fail(f"top cells {[top.name for top in tops]}, not abelia_gdc alone")
    top = tops[0]
    scale = round(1 / layout.dbu)
    die = db.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
    outline_ok = top.bbox() == die
    print(f"HANDOFF {'PASS' if outline_ok else 'FAIL'} gds: top cell abelia_gdc spans "
          f"{top.bbox().width() / scale} by {top.bbox().height() / scale} um, the abstract {size[0]} by {size[1]}")

    # PIN SHAPES
    # Every rectangle of an abstract pin must be drawn on its layer's pin datatype in the top cell.
    regions = {}
    missing = []
    count = 0
    for pin, shapes in sorted(pins.items()):
        for layer, rect in shapes:
            if layer not in datatypes:
                fail(f"{layer} has no pin datatype in {layer_map}")
            if layer not in regions:
                index = layout.find_layer(*datatypes[layer])
                regions[layer] = db.Region(top.shapes(index)).merged() if index is not None else db.Region()
            box = db.Box(*(round(value * scale) for value in rect))
            count += 1
            if not regions[layer].interacting(db.Region(box)).covering(db.Region(box)).count():
                missing.append(f"{pin} {layer} {rect}")
    pins_ok = not missing
    print(f"HANDOFF {'PASS' if pins_ok else 'FAIL'} gds: {count - len(missing)} of {count} pin rectangles of the "
          f"abstract drawn as pins {missing[:5]}")
    if not (outline_ok and pins_ok):
        fail(f"{gds} does not match {lef}")
    print(f"HANDOFF PASS gds {gds} matches the abstract")


if __name__ == "__main__":
    main()
