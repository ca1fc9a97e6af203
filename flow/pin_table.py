#!/usr/bin/env python3
import re
import sys


def fail(message):
    print(f"PIN TABLE FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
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
            pins[pin] = {"shapes": []}
        elif words[0] == "OBS" or (words[0] == "END" and len(words) > 1 and words[1] == pin):
            pin = None
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, [float(word) for word in words[1:5]]))
    if size is None:
        fail(f"{path} has no SIZE")
    return size, pins


def side_and_position(size, rect):
    """Edge that a pin touches and the position of its centre along that edge, from the west or south end."""
    x0, y0, x1, y1 = rect
    width, height = size
    if y1 == height:
        return "north", (x0 + x1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if x0 == 0:
        return "west", (y0 + y1) / 2
    fail(f"pin shape {rect} touches no edge")


def number(value):
    return f"{value:.2f}"


def main():
    if len(sys.argv) != 2:
        fail("usage: pin_table.py LEF")
    size, pins = read_pins(sys.argv[1])

    # SIGNAL PINS BY PORT
    ports = {}
    for name, pin in pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"{name} has {len(pin['shapes'])} shapes")
        layer, rect = pin["shapes"][0]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        port, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        side, position = side_and_position(size, rect)
        ports.setdefault(port, []).append((bit, side, layer, position, pin["direction"]))

    rows = []
    for port, bits in ports.items():
        sides = {bit[1] for bit in bits}
        layers = {bit[2] for bit in bits}
        if len(sides) != 1 or len(layers) != 1:
            fail(f"{port} spans sides {sorted(sides)} or layers {sorted(layers)}")
        bits.sort(key=lambda bit: bit[3])
        positions = [bit[3] for bit in bits]
        steps = [right - left for left, right in zip(positions, positions[1:])]
        pitch = number(min(steps)) if steps else ""
        last = number(positions[-1]) if len(bits) > 1 else ""
        rows.append((sides.pop(), positions[0], port, bits[0][4], str(len(bits)), layers.pop(),
                     number(positions[0]), last, pitch))

    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    header = ("Port", "Dir", "Bits", "Side", "Layer", "From (um)", "To (um)", "Least pitch (um)")
    table = [header] + [(row[2], row[3], row[4], row[0], row[5], row[6], row[7], row[8]) for row in rows]
    widths = [max(len(cells[column]) for cells in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for number_, cells in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        if number_ == 0:
            print(rule)
    print(rule)

if __name__ == "__main__":
    main()
