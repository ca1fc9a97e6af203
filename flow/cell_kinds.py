import collections
import os
import re
import sys

CLOCK_PORTS = ["core_clk", "pix_clk", "ring_clk", "scan_clk"]
SCAN_PORTS = ["scan_en", "scan_mode"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_components(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                return cells
            match = COMPONENT.match(line)
            if match:
                cells[unescape(match.group(1))] = match.group(2)
    raise SystemExit(f"{path}: no complete COMPONENTS section")


def read_nets(path):
    """Returns the pins of every net, as (instance, pin) pairs with 'PIN' for a port."""
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                break
        else:
            raise SystemExit(f"{path}: no NETS section")
        name = None
        connecting = False
        for line in handle:
            if line.startswith("END NETS"):
                return nets
            text = line.strip()
            if text.startswith("- "):
                name = unescape(text.split()[1])
                nets[name] = []
                connecting = True
                text = text[2 + len(text.split()[1]) + 1:]
            if not connecting:
                continue
            if text.startswith("+") or text.endswith(";"):
                head = text.split("+")[0]
                nets[name].extend((unescape(a), b) for a, b in CONNECTION.findall(head))
                connecting = False
                continue
            nets[name].extend((unescape(a), b) for a, b in CONNECTION.findall(text))
    raise SystemExit(f"{path}: NETS section not closed")


def read_outputs(path):
    """Output pins of each cell of the library."""
    outputs = collections.defaultdict(set)
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def is_register(master):
    return re.match(r"sg13g2_(s?df|dl[hl]|sighold)", master) is not None


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None


def forward(start_nets, cells, nets, outputs, through):
    """Instances reached from the given nets, passing only instances that `through` accepts."""
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin not in outputs.get(cells.get(inst), ()):
                loads[net].append(inst)
    drives = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(cells.get(inst), ()):
                drives[inst].append(net)
    seen = set()
    queue = list(start_nets)
    while queue:
        net = queue.pop()
        for inst in loads[net]:
            if inst in seen or inst not in cells or not through(cells[inst]):
                continue
            seen.add(inst)
            queue.extend(drives[inst])
    return seen


def port_nets(nets, port):
    return [net for net, pins in nets.items() if ("PIN", port) in pins]


def flow_stages():
    """The layout stages in order, as the Makefile runs them."""
    with open("Makefile") as handle:
        for line in handle:
            match = re.match(r"STAGES\s*:=\s*(.+)", line)
            if match:
                return match.group(1).split()
    raise SystemExit("Makefile: no STAGES line")


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: cell_kinds.py FLOW_DIR [STAGE]")
    folder = sys.argv[1]
    every_stage = flow_stages()
    last = sys.argv[2] if len(sys.argv) == 3 else every_stage[-1]
    stages = every_stage[:every_stage.index(last) + 1]
    lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    outputs = read_outputs(lef)

    # STAGE OF EACH CELL
    # A cell's stage is the first stage whose DEF holds its name.
    origin = {}
    masters_by_stage = {}
    for stage in stages:
        cells = read_components(os.path.join(folder, f"{stage}.def"))
        masters_by_stage[stage] = cells
        for name in cells:
            origin.setdefault(name, stage)
    cells = masters_by_stage[last]
    nets = read_nets(os.path.join(folder, f"{last}.def"))
    synthesized = masters_by_stage["floorplan"]

    # TREES
    clock_of = {}
    for port in CLOCK_PORTS:
        for inst in forward(port_nets(nets, port), cells, nets, outputs, lambda m: not is_register(m)):
            clock_of.setdefault(inst, port)
    scan_of = {}
    for port in SCAN_PORTS:
        for inst in forward(port_nets(nets, port), cells, nets, outputs, is_repeater):
            scan_of.setdefault(inst, port)

    # KINDS
    def kind(name, master):
        if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            return "fill"
        if "tap" in master:
            return "tap"
        if master == "sg13g2_antennanp":
            return "antenna diode"
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return "tie cell"
        if name.startswith("clkbuf_"):
            return f"clock tree {clock_of.get(name, 'unreached')}"
        if re.match(r"(input|output)\d+$", name) or re.match(r"(scan_en|scan_mode)_buffer\d*$", name):
            return "port buffer"
        if name in scan_of:
            return f"{scan_of[name]} distribution"
        if name.startswith("hold"):
            return "hold buffer"
        if name.endswith(".scan_bypass"):
            return "reset scan bypass"
        if re.match(r"reset_(tree|root|branch|twig|leaf|scan)_", name):
            return "reset distribution"
        for prefix, label in (("load_slew", "slew repair"), ("max_cap", "capacitance repair"),
                              ("fanout", "fanout repair"), ("rebuffer", "setup rebuffering"),
                              ("remap", "setup logic rebuilt"), ("split", "setup rebuffering"),
                              ("clone", "setup gate copy")):
            if name.startswith(prefix):
                return label
        return None

    counts = collections.Counter()
    unknown = []
    for name, master in cells.items():
        if name in synthesized:
            continue
        label = kind(name, master)
        if label is None:
            unknown.append((name, master, origin[name]))
            continue
        counts[(label, origin[name])] += 1

    kept = sum(1 for name in cells if name in synthesized)
    resized = sum(1 for name, master in cells.items() if name in synthesized and synthesized[name] != master)
    removed = len(synthesized) - kept
    fill = sum(count for (label, _), count in counts.items() if label in ("fill", "tap"))
    added = sum(counts.values()) + len(unknown)

    # TABLE
    rows = sorted(counts.items(), key=lambda item: (item[0][0], stages.index(item[0][1])))
    width = max([len(label) for (label, _), _ in rows] + [27])
    rule = "=" * width + "  " + "=" * 12 + "  " + "=" * 7
    print(rule)
    print(f"{'kind':<{width}}  {'stage':<12}  {'cells':>7}")
    print(rule)
    macros = sum(1 for master in synthesized.values() if not master.startswith("sg13g2_"))
    print(f"{'synthesized':<{width}}  {'synthesis':<12}  {len(synthesized) - macros:>7}")
    print(f"{'SRAM macros':<{width}}  {'synthesis':<12}  {macros:>7}")
    print(f"{'synthesized, removed':<{width}}  {'':<12}  {-removed:>7}")
    print(f"{'synthesized, resized':<{width}}  {'':<12}  {resized:>7}")
    for (label, stage), count in rows:
        print(f"{label:<{width}}  {stage:<12}  {count:>7}")
    for name, master, stage in unknown:
        print(f"{'unknown ' + name + ' ' + master:<{width}}  {stage:<12}  {1:>7}")
    print(f"{'standard cells without fill':<{width}}  {last:<12}  {len(cells) - fill - macros:>7}")
    print(f"{'standard cells with fill':<{width}}  {last:<12}  {len(cells) - macros:>7}")
    print(rule)
    if kept + added != len(cells):
        raise SystemExit(f"count mismatch: {kept} kept and {added} added against {len(cells)} cells")
    if unknown:
        raise SystemExit(f"{len(unknown)} added cells fit no kind")


if __name__ == "__main__":
    main()
