#!/usr/bin/env python3
import os
import sys

import klayout.db as db

# TM2.bR: lines wider than 5 um keep 5 um from other TopMetal2 over a parallel run of more than 50 um.
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"TOPMETAL2 FAIL {message}")
    sys.exit(1)


def topmetal2_layers(layer_map):
    """Layer and datatype pairs that the kit's layer map gives TopMetal2, drawing first."""
    drawing = None
    pairs = set()
    for line in open(layer_map):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1] if words[0] == "NAME" else words[0]
        if name.split("/")[0] != "TopMetal2":
            continue
        pair = (int(words[-2]), int(words[-1]))
        pairs.add(pair)
        if words[0] == "TopMetal2" and "NET" in words[1].split(","):
            drawing = pair
    if drawing is None:
        fail(f"no TopMetal2 drawing layer in {layer_map}")
    return drawing, pairs


def main():
    if len(sys.argv) != 2:
        fail("usage: no_topmetal2.py GDS")
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        fail(f"cannot read {gds}")
    layer_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    if not os.path.isfile(layer_map):
        fail(f"cannot read the kit's layer map {layer_map}")
    drawing, pairs = topmetal2_layers(layer_map)
    numbers = {layer for layer, _ in pairs}

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    print(f"TOPMETAL2 {gds}: top cell {top.name}, TopMetal2 is layer {'/'.join(map(str, drawing))} "
          f"and {len(pairs) - 1} other datatypes in the kit's map")

    # SHAPES
    # Every datatype of the TopMetal2 layer number counts, mapped or not, texts included.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        shapes = 0
        texts = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            if iterator.shape().is_text():
                texts += 1
            else:
                shapes += 1
            iterator.next()
        if shapes or texts:
            print(f"TOPMETAL2 {info.layer}/{info.datatype}: {shapes} shapes, {texts} texts")
        found += shapes + texts

    # TM2.bR
    # Measured whenever TopMetal2 is drawn: the wide parts are what survives an opening by half the
    # width, and every other TopMetal2 edge that faces them closer than the space over a projected run
    # longer than the limit is a violation.
    violations = 0
    drawn = db.Region(top.begin_shapes_rec(layout.find_layer(*drawing))) \
        if layout.find_layer(*drawing) is not None else db.Region()
    if not drawn.is_empty():
        drawn.merge()
        half = int(round(WIDE_UM / 2 / layout.dbu))
        wide = drawn.sized(-half).sized(half)
        errors = drawn.separation_check(wide, int(round(SPACE_UM / layout.dbu)), False, db.Region.Projection,
                                        None, int(round(RUN_UM / layout.dbu)) + 1, None)
        violations = errors.count()
        for pair in list(errors.each())[:10]:
            box = pair.bbox()
            print(f"TOPMETAL2 TM2.bR at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
                  f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um")
        print(f"TOPMETAL2 TM2.bR: {violations} violations among {drawn.count()} TopMetal2 polygons")

    if found:
        fail(f"{found} shapes on TopMetal2, which belongs to the chip")
    print("TOPMETAL2 PASS no shape on TopMetal2")


if __name__ == "__main__":
    main()
