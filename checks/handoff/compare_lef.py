#!/usr/bin/env python3
import sys

# The check's name, the first word of every line: HANDOFF, or the name given by --check NAME.
CHECK = "HANDOFF"


def fail(message):
    print(f"{CHECK} FAIL {message}")
    sys.exit(1)


def sections(path, antenna=False):
    """Lines of the abstract without comments, grouped by the header, each pin and the obstructions.
    Antenna figures belong to the wiring inside, not to the footprint, so they are kept apart."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    grouped = {}
    name = "header"
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0].startswith("ANTENNA") != antenna and words[0] not in ("PIN", "END"):
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = f"pin {words[1]}"
        elif words[0] == "OBS":
            name = "obstructions"
        elif words[0] == "END" and len(words) == 2 and words[1] == "abelia_gdc":
            name = "end"
        if name in grouped and words[0] in ("PIN", "OBS"):
            fail(f"{path}: {name} appears twice")
        grouped.setdefault(name, []).append(" ".join(words))
    if "end" not in grouped or not any(key.startswith("pin ") for key in grouped):
        fail(f"{path}: no macro abelia_gdc with pins")
    return grouped


EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")


def pin_shapes(path):
    """Size of the macro, and each pin's direction, use, layers and rectangles, from the abstract."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = None
    pins = {}
    pin = None
    in_port = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in pins:
                    fail(f"{path}: pin {words[1]} appears twice")
                pin = pins[words[1]] = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": [], "shapes": []}
                layer = None
            elif words[0] == "OBS":
                pin = None
            elif pin is None:
                continue
            elif words[0] == "END" and len(words) == 2:
                pin = None
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END":
                in_port = False
            elif in_port and words[0] == "LAYER":
                layer = words[1]
                pin["layers"].add(layer)
            elif in_port and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
                pin["shapes"].append((layer, pin["rects"][-1]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    if size is None or not pins:
        fail(f"{path}: no SIZE or no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["layers"] or not pin["rects"]:
            fail(f"{path}: pin {name} has no direction, layer or shape")
    return size, pins


def pin_edge(path, name, rects, size):
    """The one edge of the outline that every shape of the pin touches."""
    width, height = size
    tolerance = 0.001
    edges = set()
    for left, bottom, right, top in rects:
        touched = {edge for edge, on in (("north", abs(top - height) < tolerance), ("east", abs(right - width) < tolerance),
                                         ("south", abs(bottom) < tolerance), ("west", abs(left) < tolerance)) if on}
        if len(touched) != 1:
            fail(f"{path}: pin {name} shape {left} {bottom} {right} {top} touches {len(touched)} edges, not one")
        edges |= touched
    if len(edges) != 1:
        fail(f"{path}: pin {name} lies on the edges {' '.join(sorted(edges))}")
    return edges.pop()


def edge_order(path, size, pins):
    """Signal pins of each edge, west to east along north and south, south to north along east and west."""
    placed = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        edge = pin_edge(path, name, pin["rects"], size)
        along = 0 if edge in ("north", "south") else 1
        position = min(min(rect[along], rect[along + 2]) for rect in pin["rects"])
        placed[edge].append((position, name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in placed.items()}


def compare_order(released, new, shapes=False):
    """Pins, directions, layers, edges and order along each edge, and with shapes also every pin rectangle
    and the outline. Obstructions, and without shapes positions and outline, are only reported."""
    old_size, old_pins = pin_shapes(released)
    new_size, new_pins = pin_shapes(new)
    for path, (width, height) in ((released, old_size), (new, new_size)):
        print(f"{CHECK} outline {width:.2f} x {height:.2f} um, die area {width * height:,.0f} um2: {path}")

    differences = []
    if shapes and old_size != new_size:
        differences.append(f"outline {new_size[0]} by {new_size[1]} um, {old_size[0]} by {old_size[1]} um in {released}")
    for name in sorted(set(old_pins) - set(new_pins)):
        differences.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        differences.append(f"pin {name} is new")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, current = old_pins[name], new_pins[name]
        for key in ("direction", "use", "layers"):
            if old[key] != current[key]:
                before = " ".join(sorted(old[key])) if key == "layers" else old[key]
                after = " ".join(sorted(current[key])) if key == "layers" else current[key]
                differences.append(f"pin {name} {key} {before} became {after}")
        if shapes and sorted(old["shapes"]) != sorted(current["shapes"]):
            moved = sorted(set(current["shapes"]) - set(old["shapes"])) or sorted(current["shapes"])
            was = sorted(set(old["shapes"]) - set(current["shapes"])) or sorted(old["shapes"])
            differences.append(f"pin {name} shape {moved[0][0]} {' '.join(f'{value:g}' for value in moved[0][1])},"
                               f" {was[0][0]} {' '.join(f'{value:g}' for value in was[0][1])} in {released}")

    old_edges = edge_order(released, old_size, old_pins)
    new_edges = edge_order(new, new_size, new_pins)
    for edge in EDGES:
        old_names, new_names = old_edges[edge], new_edges[edge]
        moved = sorted(set(old_names) ^ set(new_names))
        if moved:
            differences.append(f"{edge} edge: {len(moved)} pins moved to or from it, first {moved[0]}")
        elif old_names != new_names:
            index = next(index for index, (a, b) in enumerate(zip(old_names, new_names)) if a != b)
            differences.append(f"{edge} edge: pin {index + 1} of {len(old_names)} is {new_names[index]}, "
                               f"{old_names[index]} in {released}")
        print(f"{CHECK} {edge} edge: {len(new_names)} signal pins")

    supplies = sum(pin["use"] in SUPPLY_USES for pin in new_pins.values())
    for difference in differences[:20]:
        print(f"{CHECK} FAIL lef: {difference}")
    if differences:
        fail(f"lef {new} breaks the {'footprint' if shapes else 'pin order'} of {released},"
             f" differences: {len(differences)}")
    signals = sum(len(names) for names in new_edges.values())
    if shapes:
        same = sections(released).get("obstructions") == sections(new).get("obstructions")
        print(f"{CHECK} PASS lef {new} keeps the names, directions, layers, edges, order, pin shapes and outline"
              f" of {released}: {signals} signal pins, {supplies} supply pins, obstructions"
              f" {'the same' if same else 'differ'} (not compared)")
        return
    print(f"{CHECK} PASS lef {new} keeps the names, directions, layers, edges and order of {released}: "
          f"{signals} signal pins, {supplies} supply pins, positions and outline not compared")


def first_difference(old, new):
    for number, (old_line, new_line) in enumerate(zip(old, new), 1):
        if old_line != new_line:
            return f"line {number}: '{old_line}' became '{new_line}'"
    return f"{len(old)} lines became {len(new)}"


def main():
    global CHECK
    arguments = sys.argv[1:]
    mode = None
    if arguments and arguments[0] in ("--order", "--pins"):
        mode = arguments[0]
        arguments = arguments[1:]
    if len(arguments) == 4 and arguments[0] == "--check":
        CHECK = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        fail("usage: compare_lef.py [--order | --pins] [--check NAME] RELEASED_LEF NEW_LEF")
    released, new = arguments
    if mode:
        compare_order(released, new, shapes=mode == "--pins")
        return
    old_sections = sections(released)
    new_sections = sections(new)
    pins = sum(key.startswith("pin ") for key in old_sections)

    differences = []
    for name in sorted(set(old_sections) - set(new_sections)):
        differences.append(f"{name} is gone")
    for name in sorted(set(new_sections) - set(old_sections)):
        differences.append(f"{name} is new")
    for name in sorted(set(old_sections) & set(new_sections)):
        if old_sections[name] != new_sections[name]:
            differences.append(f"{name}, {first_difference(old_sections[name], new_sections[name])}")
    if list(old_sections) != list(new_sections) and not differences:
        differences.append("the sections are in another order")

    old_antenna = sections(released, antenna=True)
    new_antenna = sections(new, antenna=True)
    moved = sum(old_antenna.get(name) != lines for name, lines in new_antenna.items() if name.startswith("pin "))
    print(f"{CHECK} antenna figures of {moved} of {pins} pins differ from {released} (not part of the footprint)")

    for difference in differences[:20]:
        print(f"{CHECK} FAIL lef: {difference}")
    if differences:
        fail(f"lef {new} differs from {released}, sections changed: {len(differences)}")
    print(f"{CHECK} PASS lef {new} equals {released}: {pins} pins, obstructions and size, antenna figures aside")


if __name__ == "__main__":
    main()
