import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
              "TopVia2": ("TopMetal1", "TopMetal2")}
PATCH_REACH = 300  # dbu around a patch in which a kept wire keeps it


def via_layers(name):
    match = re.match(r"(Via\d|TopVia\d)", name)
    if not match:
        raise SystemExit(f"ECO trim: unknown via {name}")
    return VIA_LAYERS[match.group(1)]


def parse_statements(routing):
    """Splits a net's routing into statements, each with its text and its features.

    Features are (layer, x1, y1, x2, y2) boxes: wire centre lines, via points on both layers and
    patches, the last marked by a leading 'patch'."""
    statements = []
    for text in re.split(r"\s(?=NEW\s)", " " + routing.strip()):
        text = text.strip()
        if not text:
            continue
        tokens = re.findall(r"\(|\)|[^\s()]+", text)
        index = 1 if tokens[0] in ("NEW", "ROUTED") else 0
        layer = tokens[index]
        index += 1
        features = []
        previous = None
        patch = False
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if values[0] == "*" and previous else int(values[0])
                y = previous[1] if values[1] == "*" and previous else int(values[1])
                if previous is not None:
                    features.append(("wire", layer, min(previous[0], x), min(previous[1], y),
                                     max(previous[0], x), max(previous[1], y)))
                else:
                    features.append(("wire", layer, x, y, x, y))
                previous = (x, y)
            elif token == "RECT":
                close = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
                index = close + 1
                x, y = previous
                features = [("patch", layer, x + dx1, y + dy1, x + dx2, y + dy2)]
                patch = True
            elif token == "VIRTUAL":
                raise SystemExit("ECO trim: VIRTUAL wiring is not handled")
            else:
                bottom, top = via_layers(token)
                x, y = previous
                features.append(("wire", bottom, x, y, x, y))
                features.append(("wire", top, x, y, x, y))
                layer = top if layer == bottom else bottom
                index += 1
        if text.startswith("NEW"):
            text = text[3:].strip()
        statements.append({"text": text, "features": features, "patch": patch})
    return statements


def touches(first, second, reach=0):
    return (first[1] == second[1] and first[2] - reach <= second[4] and second[2] <= first[4] + reach
            and first[3] - reach <= second[5] and second[3] <= first[5] + reach)


def contact(first, second):
    """The layer and box where two features meet, or None."""
    if not touches(first, second):
        return None
    return (first[1], max(first[2], second[2]), max(first[3], second[3]),
            min(first[4], second[4]), min(first[5], second[5]))


def dangling(contacts):
    """True when every contact lies on one layer and all of them share a point, so that the
    statement joins nothing to anything."""
    if not contacts:
        return True
    layers = {item[0] for item in contacts}
    x1 = max(item[1] for item in contacts)
    y1 = max(item[2] for item in contacts)
    x2 = min(item[3] for item in contacts)
    y2 = min(item[4] for item in contacts)
    return len(layers) == 1 and x1 <= x2 and y1 <= y2


# A net that only lost pins is trimmed by dropping, again and again, each wiring statement that touches
# no pin the net keeps and meets the others at one place only. What is left must join every kept pin and
# cover no lost one, or the net is routed again instead.
def trim(statements, pins, removed):
    """Returns the statements kept, or None."""
    wires = [index for index, statement in enumerate(statements) if not statement["patch"]]
    contacts = defaultdict(dict)
    for position, first in enumerate(wires):
        for second in wires[position + 1:]:
            found = [meeting for a in statements[first]["features"] for b in statements[second]["features"]
                     for meeting in [contact(a, b)] if meeting]
            if found:
                contacts[first][second] = found
                contacts[second][first] = found
    neighbours = {index: set(contacts[index]) for index in wires}
    pin_touch = defaultdict(set)
    for index in wires:
        for number, box in enumerate(pins):
            if any(touches(feature, ("wire", "Metal1") + box) for feature in statements[index]["features"]):
                pin_touch[index].add(number)

    kept = set(wires)
    changed = True
    while changed:
        changed = False
        for index in sorted(kept):
            meetings = [meeting for other in neighbours[index] & kept for meeting in contacts[index][other]]
            if not pin_touch[index] and dangling(meetings):
                kept.discard(index)
                changed = True

    # Every pin must be reached, and all in one piece.
    parent = {index: index for index in kept}

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index in kept:
        for other in neighbours[index] & kept:
            parent[root(index)] = root(other)
    pieces = set()
    for number in range(len(pins)):
        holders = [index for index in kept if number in pin_touch[index]]
        if not holders:
            return None
        pieces.add(root(holders[0]))
    if len(pieces) != 1:
        return None
    # A kept wire on or over a lost pin would shut its new net out of it.
    for index in kept:
        if any(touches(feature, (kind, layer) + box) for feature in statements[index]["features"]
               for box in removed for kind, layer in (("wire", "Metal1"), ("wire", "Metal2"))):
            return None

    for index, statement in enumerate(statements):
        if statement["patch"] and any(
                touches(statement["features"][0], feature, PATCH_REACH)
                for other in kept for feature in statements[other]["features"]):
            kept.add(index)
    return [statements[index] for index in sorted(kept)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="patched DEF, the candidates still wired")
    parser.add_argument("--pins", required=True, help="net, cell, pin and box of each pin of a candidate")
    parser.add_argument("--rerouted", required=True, help="list of nets to route again, extended here")
    parser.add_argument("--trimmed", required=True, help="list of the nets trimmed, written here")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = defaultdict(list)
    removed = defaultdict(list)
    with open(arguments.pins) as file:
        for line in file:
            net, cell, pin, state, x1, y1, x2, y2 = line.split()
            (pins if state == "kept" else removed)[net].append((int(x1), int(y1), int(x2), int(y2)))

    with open(arguments.patched) as file:
        text = file.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    section = text[start:end]

    trimmed = []
    rerouted = []

    def rewrite(match):
        block = match.group(0)
        name = block.split()[1]
        if name not in pins:
            return block
        head, routing = block.split("+ ROUTED", 1) if "+ ROUTED" in block else (block, "")
        routing = routing.rstrip().rstrip(";")
        if "+" in routing:
            raise SystemExit(f"ECO trim: {name} has more than wires after ROUTED")
        kept = trim(parse_statements(routing), pins[name], removed[name]) if routing else None
        if kept is None:
            rerouted.append(name)
            return head.rstrip() + " ;\n"
        trimmed.append((name, len(parse_statements(routing)) - len(kept)))
        # The DEF writer ends a patch with a space; the same here keeps the written DEF equal to this one.
        texts = [statement["text"] + (" " if statement["patch"] else "") for statement in kept]
        lines = ["+ ROUTED " + texts[0]] + ["NEW " + text for text in texts[1:]]
        return head.rstrip() + "\n      " + "\n      ".join(lines) + " ;\n"

    section = re.sub(r"    - \S+ .*?;\n", rewrite, section, flags=re.S)
    with open(arguments.out, "w") as file:
        file.write(text[:start] + section + text[end:])

    with open(arguments.rerouted, "a") as file:
        for name in rerouted:
            file.write(name + "\n")
    with open(arguments.trimmed, "w") as file:
        for name, dropped in trimmed:
            file.write(name + "\n")
            print(f"ECO trimmed {name}: {dropped} wiring statements dropped")
    print(f"ECO nets trimmed {len(trimmed)}, routed again instead {len(rerouted)}")


if __name__ == "__main__":
    sys.exit(main())
