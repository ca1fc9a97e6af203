import argparse
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    """Returns the text before the NETS section, the nets by name in file order, and the text after."""
    with open(path) as file:
        lines = file.readlines()
    start = next(index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    block = []
    for line in lines[start + 1:end]:
        if not block and not re.match(r"\s*- \S", line):
            raise SystemExit(f"ECO {path}: unread line in NETS: {line.rstrip()}")
        block.append(line)
        if line.rstrip().endswith(";"):
            name = block[0].split()[1]
            if name in nets:
                raise SystemExit(f"ECO {path}: net {name} is written twice")
            nets[name] = "".join(block)
            block = []
    if block:
        raise SystemExit(f"ECO {path}: the NETS section ends inside a net")
    return "".join(lines[:start]), nets, "".join(lines[end:])


def statements(block):
    """The wiring statements of a net, with spacing made even."""
    if "+ ROUTED" not in block:
        return []
    routing = block.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    return [" ".join(part.split()) for part in re.split(r"\sNEW\s", " " + routing) if part.strip()]


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def cut_layer(via):
    match = re.match(r"(Via\d|TopVia\d)", via)
    return match.group(1) if match else via


def wiring(block, units):
    """Wire length in um by layer and via count by cut layer of one net's routing."""
    lengths = defaultdict(float)
    vias = Counter()
    routing = block.split("+ ROUTED", 1)
    if len(routing) == 1:
        return lengths, vias
    tokens = re.findall(r"\(|\)|[^\s()]+", routing[1])
    index = 0
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("NEW",) or index == 0:
            layer = tokens[index + 1] if token == "NEW" else token
            previous = None
            index += 2 if token == "NEW" else 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if previous is None:
                previous = [int(values[0]), int(values[1])]
                continue
            point = [previous[0] if values[0] == "*" else int(values[0]),
                     previous[1] if values[1] == "*" else int(values[1])]
            lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
            continue
        if token == "RECT":
            index = tokens.index(")", index) + 1
            continue
        if token == "VIRTUAL":
            index = tokens.index(")", index) + 1
            previous = None
            continue
        if token in (";", "+") or token.startswith("+"):
            break
        if token in ("TAPER", "STYLE") or token == "TAPERRULE":
            index += 1 if token == "TAPER" else 2
            continue
        vias[cut_layer(token)] += 1
        index += 1
    return lengths, vias


def totals(nets, names, units):
    lengths = defaultdict(float)
    vias = Counter()
    for name in names:
        if name in nets:
            net_lengths, net_vias = wiring(nets[name], units)
            for layer, length in net_lengths.items():
                lengths[layer] += length
            vias.update(net_vias)
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release routed DEF")
    parser.add_argument("--patched", required=True, help="DEF with the table applied and the rerouted nets bare")
    parser.add_argument("--routed", required=True, help="scratch DEF with the rerouted nets' wiring")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--rerouted", required=True)
    parser.add_argument("--trimmed", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_head, base_nets, base_tail = read_def(arguments.base)
    patched_head, patched_nets, patched_tail = read_def(arguments.patched)
    _, routed_nets, _ = read_def(arguments.routed)
    changed = read_names(arguments.changed)
    rerouted = read_names(arguments.rerouted)
    trimmed = read_names(arguments.trimmed)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", base_head).group(1))

    # SPLICE
    nets = dict(patched_nets)
    for name in rerouted:
        if name not in routed_nets or name not in patched_nets:
            raise SystemExit(f"ECO rerouted net {name} is missing from the routed or the patched DEF")
        patched_pins = patched_nets[name].split("+", 1)[0]
        routed_pins = routed_nets[name].split("+", 1)[0]
        if patched_pins.split() != routed_pins.split():
            raise SystemExit(f"ECO rerouted net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in routed_nets[name]:
            raise SystemExit(f"ECO rerouted net {name} has no wires in the routed DEF")
        nets[name] = routed_nets[name]

    # HELD CHECK
    # Everything outside the NETS section and every net that was neither rerouted nor trimmed must equal
    # the base byte for byte. A trimmed net may only have lost wiring statements.
    failures = []
    if patched_head != base_head:
        failures.append("the sections before NETS (cells, pins, supplies) differ from the base")
    if patched_tail != base_tail:
        failures.append("the end of the DEF differs from the base")
    held = 0
    for name in trimmed:
        kept = statements(nets[name])
        base = statements(base_nets[name])
        if not kept or not set(kept) <= set(base):
            failures.append(f"trimmed net {name} has wiring that the base does not have")
    for name, block in base_nets.items():
        if name in rerouted or name in trimmed:
            continue
        if name not in nets:
            failures.append(f"net {name} is gone")
        elif nets[name] != block:
            failures.append(f"net {name} changed")
        else:
            held += 1
    for name in nets:
        if name not in base_nets and name not in rerouted + trimmed:
            failures.append(f"new net {name} is not among the rerouted nets")
    if failures:
        for failure in failures[:50]:
            print(f"ECO held check: {failure}")
        raise SystemExit(f"ECO held check failed: {len(failures)} differences")
    untouched = len([name for name in base_nets if name not in rerouted and name not in trimmed])
    print(f"ECO held nets {held} of {untouched}: wires identical to the base, cells, pins and supplies identical")
    print(f"ECO nets trimmed {len(trimmed)}: wires only removed")

    with open(arguments.out, "w") as file:
        file.write(base_head)
        file.write(f"NETS {len(nets)} ;\n")
        file.writelines(nets.values())
        file.write(base_tail)

    # FIGURES
    print(f"ECO nets changed {len(changed)}")
    rerouted_changed = len([name for name in rerouted if name in changed])
    print(f"ECO nets rerouted {len(rerouted)} (changed {rerouted_changed}, freed {len(rerouted) - rerouted_changed}), "
          f"trimmed {len(trimmed)}")
    print(f"ECO nets with changed wires {len(rerouted) + len(trimmed)}, every other net held")
    touched = rerouted + trimmed
    before_lengths, before_vias = totals(base_nets, touched, units)
    after_lengths, after_vias = totals(nets, touched, units)
    for layer in sorted(set(before_lengths) | set(after_lengths)):
        print(f"ECO wire {layer:<9} before {before_lengths[layer]:9.1f} um  after {after_lengths[layer]:9.1f} um  "
              f"added {after_lengths[layer] - before_lengths[layer]:+9.1f} um")
    for cut in sorted(set(before_vias) | set(after_vias)):
        print(f"ECO vias {cut:<9} before {before_vias[cut]:6d}  after {after_vias[cut]:6d}  "
              f"added {after_vias[cut] - before_vias[cut]:+6d}")
    for layer in ("Via4", "Metal5", "TopVia1", "TopMetal1"):
        kept = (before_lengths[layer] == after_lengths[layer] if layer.startswith(("Metal", "TopMetal"))
                else before_vias[layer] == after_vias[layer])
        print(f"ECO layer {layer} {'unchanged' if kept else 'changed'}")


if __name__ == "__main__":
    sys.exit(main())
