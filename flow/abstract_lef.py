#!/usr/bin/env python3
import sys

import klayout.db as db

DBU = 1000


def fail(message):
    print(f"ABSTRACT FAIL {message}")
    sys.exit(1)


def layer_spacing(tech_lef):
    """Least spacing of each routing layer: its SPACING, or the first entry of its spacing table."""
    spacing = {}
    layer = None
    in_table = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            in_table = False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH" and layer not in spacing:
            spacing[layer] = float(words[2])
        elif layer and words[0] == "SPACING" and len(words) == 3 and layer not in spacing:
            spacing[layer] = float(words[1])
    return spacing


def box(words):
    x0, y0, x1, y1 = (round(float(word) * DBU) for word in words[1:5])
    return db.Box(x0, y0, x1, y1)


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_line(shape, indent):
    return f"{indent}RECT  {microns(shape.left)} {microns(shape.bottom)} {microns(shape.right)} {microns(shape.top)} ;\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: abstract_lef.py TECH_LEF RAW_LEF OUT_LEF")
    tech_lef, raw_lef, out_lef = sys.argv[1:]
    spacing = layer_spacing(tech_lef)
    lines = open(raw_lef).readlines()

    # SIZE
    die = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            die = db.Box(0, 0, round(float(words[1]) * DBU), round(float(words[3]) * DBU))
    if die is None:
        fail(f"{raw_lef} has no SIZE")

    # PIN SHAPES
    # The writer gives each supply stripe again as two stubs at its ends, inside the stripe. Rectangles that
    # another of the same port holds are dropped.
    pins = {}                          # layer: region of every pin shape on it
    output = []
    index = 0
    section = None
    layer = None
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["OBS"]:
            section = "obs"
        if section == "pin" and words[:1] == ["LAYER"]:
            layer = words[1]
        if section == "pin" and words[:1] == ["RECT"]:
            shapes = []
            indent = line[:len(line) - len(line.lstrip())]
            while index < len(lines) and lines[index].split()[:1] == ["RECT"]:
                shapes.append(box(lines[index].split()))
                index += 1
            kept = [shape for shape in shapes
                    if not any(other.contains(shape.p1) and other.contains(shape.p2) and other != shape
                               for other in shapes)]
            kept = [shape for number, shape in enumerate(kept) if shape not in kept[:number]]
            pins.setdefault(layer, db.Region()).insert(kept)
            output.extend(rect_line(shape, indent) for shape in kept)
            continue
        if section == "obs":
            break
        output.append(line)
        index += 1
    if section != "obs":
        fail(f"{raw_lef} has no OBS section")

    # OBSTRUCTIONS
    # Each closed layer is opened around its pins by the layer's least spacing, so that a wire of the chip
    # can reach a pin without facing the obstruction at less than that distance.
    closed = []
    index += 1
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if words[:1] == ["LAYER"]:
            closed.append(words[1])
        elif words[:1] == ["RECT"]:
            if box(words) != die:
                fail(f"OBS on {closed[-1]} is not the whole die: {' '.join(words)}")
        elif words[:1] == ["END"]:
            break
        else:
            fail(f"unexpected line in OBS: {lines[index - 1].rstrip()}")
    tail = lines[index:]
    missing = set(pins) - set(closed)
    if missing:
        fail(f"pins on layers without obstruction: {sorted(missing)}")

    output.append("  OBS\n")
    for name in closed:
        region = db.Region(die)
        if name in pins:
            if name not in spacing:
                fail(f"no spacing for {name} in {tech_lef}")
            clearance = round(spacing[name] * DBU)
            region -= pins[name].sized(clearance) & db.Region(die)
        output.append(f"    LAYER {name} ;\n")
        for polygon in region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            shape = polygon.bbox()
            if polygon.num_points() != 4 or db.Polygon(shape) != polygon:
                fail(f"OBS on {name}: a piece is not a rectangle")
            output.append(rect_line(shape, "     "))
    output.append("  END\n")
    output.extend(tail)

    with open(out_lef, "w") as file:
        file.writelines(output)
    print(f"ABSTRACT PASS {out_lef}: {len(closed)} layers closed, opened around the pins on {sorted(pins)}")


if __name__ == "__main__":
    main()
