import argparse
import collections
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-F_]+)$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
TIE_VALUE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SCAN_PINS = ("SCD", "SCE")
BYPASS = re.compile(r".*\.scan_bypass$")
INVERTER = "sg13g2_inv_1"
CLOCK_GATE = re.compile(r"sg13g2_slgcp_")
MUX = re.compile(r"sg13g2_mux2_")
SPARE_NAME = re.compile(r"[gx]\d+_([a-z0-9]+?)(_\d+)?$")


class CutError(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions and bus widths by cell, from the group structure of each library."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"\\\n", "", text)
        types = {}
        stack = []
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|\}", text):
            if match.group(1):
                stack.append([match.group(1), match.group(2).strip().strip('"'), {}])
            elif match.group(3):
                if stack:
                    stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
            elif stack:
                kind, name, attributes = stack.pop()
                if kind == "type":
                    types[name] = int(attributes.get("bit_width", 1)), int(attributes.get("bit_from", 0)), \
                        int(attributes.get("bit_to", 0))
                elif kind in ("pin", "bus") and len(stack) >= 1 and stack[-1][0] == "cell":
                    cell = cells.setdefault(stack[-1][1], {})
                    if "[" in name:
                        continue
                    direction = attributes.get("direction")
                    if kind == "bus":
                        width, first, last = types[attributes["bus_type"]]
                        cell[name] = (direction, first, last)
                    else:
                        cell[name] = (direction, None, None)
    return cells


# VERILOG
class Module:
    def __init__(self, name, order):
        self.name = name
        self.order = order
        self.ports = {}       # name -> (direction, msb, lsb)
        self.wires = {}       # name -> (msb, lsb)
        self.instances = []   # (type, name, {pin: [bits]})

    def bits(self, name):
        declared = self.ports.get(name) or self.wires.get(name)
        if declared is None or declared[-2] is None:
            return [name]
        msb, lsb = declared[-2], declared[-1]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CutError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def range_of():
        if tokens[position] != "[":
            return None, None
        take("[")
        msb = int(take())
        take(":")
        lsb = int(take())
        take("]")
        return msb, lsb

    def expression(module):
        token = tokens[position]
        if token == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if token == ")":
            return []
        take()
        constant = CONSTANT.match(token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[constant.group(2).lower()]
            value = int(constant.group(3).replace("_", ""), base)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        name = name_of(token)
        if tokens[position] == "[":
            take("[")
            msb = int(take())
            if tokens[position] == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(name_of(take()), [])
        modules[module.name] = module
        if tokens[position] == "(":
            take("(")
            while tokens[position] != ")":
                token = take()
                if token != ",":
                    module.order.append(name_of(token))
            take(")")
        take(";")
        while tokens[position] != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                msb, lsb = range_of()
                names = []
                while True:
                    names.append(name_of(take()))
                    if take() == ";":
                        break
                for name in names:
                    if keyword == "wire":
                        if name not in module.ports:
                            module.wires[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                raise CutError(f"{path}: module {module.name} holds an assign, which is not read")
            else:
                instance = name_of(take())
                pins = {}
                take("(")
                while tokens[position] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if tokens[position] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((keyword, instance, pins))
        take("endmodule")
    return modules


def pin_bits(library, master, pin, count):
    direction, first, last = library[master][pin]
    if first is None:
        return [pin]
    step = -1 if first >= last else 1
    names = [f"{pin}[{index}]" for index in range(first, last + step, step)]
    if len(names) != count:
        raise CutError(f"{master}.{pin}: {count} bits connected, the library has {len(names)}")
    return names


# SYNTHESIZED VIEW
class View:
    """One part of the hierarchical netlist, flattened: leaf cells by their flat name, and the source of
    every input pin and output bit. A source is ('cell', name, pin), ('port', bit) for an input of the
    part, ('box', instance, bit) for an output of a box, or ('const', value)."""

    def __init__(self):
        self.cells = {}       # flat name -> master
        self.sources = {}     # (cell, pin) -> source
        self.outputs = {}     # output bit -> source
        self.boxes = {}       # instance -> {input bit: source}
        self.pins = collections.defaultdict(list)

    def follow(self, source):
        """The source behind the buffers and inverters of the view, and the parity on the way."""
        parity = 0
        while source[0] == "cell":
            master = self.cells[source[1]]
            if master in TIE_VALUE:
                return ("const", TIE_VALUE[master] ^ parity), 0
            if not PASS.match(master):
                break
            parity ^= master.startswith("sg13g2_inv")
            source = self.sources[(source[1], "A")]
        if source[0] == "const":
            return ("const", source[1] ^ parity), 0
        return source, parity


def flatten(modules, library, top, prefix, boxed):
    view = View()
    parent = {}

    def find(net):
        while parent.setdefault(net, net) != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def union(first, second):
        parent[find(first)] = find(second)

    driven = []
    loads = []
    box_pins = collections.defaultdict(dict)

    def scoped(path, net):
        return net if net.startswith("1'b") else f"{path}{net}"

    def walk(module, path):
        for master, name, pins in module.instances:
            flat = f"{path}{name}"
            if master in library:
                view.cells[prefix + flat] = master
                for pin, bits in pins.items():
                    direction = library[master][pin][0]
                    for pin_bit, net in zip(pin_bits(library, master, pin, len(bits)), bits):
                        if direction == "output":
                            driven.append((scoped(path, net), ("cell", prefix + flat, pin_bit)))
                        else:
                            loads.append((scoped(path, net), prefix + flat, pin_bit))
            elif master in boxed and not path:
                child = modules[master]
                view.boxes[name] = {}
                for port in child.order:
                    for port_bit, net in zip(child.bits(port), pins.get(port, [])):
                        if child.ports[port][0] == "output":
                            driven.append((net, ("box", name, port_bit)))
                        else:
                            box_pins[name][port_bit] = net
            elif master in modules:
                child = modules[master]
                for port in child.order:
                    for port_bit, net in zip(child.bits(port), pins.get(port, [])):
                        union(f"{flat}.{port_bit}", scoped(path, net))
                walk(child, f"{flat}.")
            else:
                raise CutError(f"{module.name}: {master} {name} is neither a cell of the libraries nor a module")

    root = modules[top]
    walk(root, "")
    for port in root.order:
        if root.ports[port][0] == "input":
            driven += [(bit, ("port", bit)) for bit in root.bits(port)]
    driven += [(constant, ("const", int(constant[3]))) for constant in ("1'b0", "1'b1") if constant in parent]
    drivers = {}
    for net, driver in driven:
        if find(net) in drivers:
            raise CutError(f"{top}: net {net} has two drivers")
        drivers[find(net)] = driver

    def source(net):
        found = drivers.get(find(net))
        if found is None:
            raise CutError(f"{top}: net {net} has no driver")
        return found

    for net, cell, pin in loads:
        view.sources[(cell, pin)] = source(net)
        view.pins[cell].append(pin)
    for name, nets in box_pins.items():
        view.boxes[name].update({bit: source(net) for bit, net in nets.items()})
    for port in root.order:
        if root.ports[port][0] == "output":
            view.outputs.update({bit: source(bit) for bit in root.bits(port)})
    return view


# PLACED NETLIST
class Placed:
    def __init__(self, module, library):
        self.module = module
        self.cells = {}       # name -> (master, {pin bit: net})
        self.driver = {}      # net -> (cell, pin) or ('port', bit)
        self.loads = collections.defaultdict(list)   # net -> [(cell, pin)]
        self.outputs = set()  # output port bits
        for port in module.order:
            if module.ports[port][0] == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", bit)
            elif module.ports[port][0] == "output":
                self.outputs.update(module.bits(port))
        for master, name, pins in module.instances:
            if master not in library:
                raise CutError(f"placed netlist: {master} {name} is no cell of the libraries")
            connections = {}
            for pin, bits in pins.items():
                for pin_bit, net in zip(pin_bits(library, master, pin, len(bits)), bits):
                    connections[pin_bit] = net
                    if library[master][pin][0] == "output":
                        if net in self.driver:
                            raise CutError(f"placed netlist: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
                    elif not net.startswith("1'b"):
                        self.loads[net].append((name, pin_bit))
            self.cells[name] = (master, connections)
        self.traced = {}

    def trace(self, net):
        """The source of a net behind buffers and inverters: ('cell', name, pin), ('port', bit) or
        ('const', value), and the parity on the way."""
        if net in self.traced:
            return self.traced[net]
        if net.startswith("1'b"):
            return ("const", int(net[3])), 0
        driver = self.driver.get(net)
        if driver is None:
            raise CutError(f"placed net {net} has no driver")
        if driver[0] == "port":
            result = driver, 0
        else:
            master, pins = self.cells[driver[0]]
            if master in TIE_VALUE:
                result = ("const", TIE_VALUE[master]), 0
            elif BYPASS.match(driver[0]):
                # The reset synchronizers' scan bypass that the layout adds: with scan_mode at 0, as the
                # equivalence jobs hold it, the mux passes the synchronizer's own output on A0.
                if not master.startswith("sg13g2_mux2_") or self.trace(pins["S"]) != (("port", "scan_mode"), 0):
                    raise CutError(f"placed cell {driver[0]} ({master}) is no scan-mode bypass mux")
                result = self.trace(pins["A0"])
            elif PASS.match(master):
                found, parity = self.trace(pins["A"])
                parity ^= master.startswith("sg13g2_inv")
                result = (("const", found[1] ^ parity), 0) if found[0] == "const" else (found, parity)
            else:
                result = ("cell", driver[0], driver[1]), 0
        self.traced[net] = result
        return result


# CONNECTION TABLE
def read_table(path):
    """The gate-level patch of an ECO: the net after the patch of every pin listed, None for an open pin."""
    table = {}
    header = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CutError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if header is None:
            header = fields
            if header != ["instance", "kind", "group", "pin", "before", "after"]:
                raise CutError(f"{path}:{number}: header is not 'instance kind group pin before after'")
            continue
        if len(fields) != 6:
            raise CutError(f"{path}:{number}: {len(fields)} fields, not 6")
        instance, _, _, pin, _, after = fields
        if (instance, pin) in table:
            raise CutError(f"{path}:{number}: {instance}.{pin} listed twice")
        table[(instance, pin)] = None if after == "-" else after
    if not table:
        raise CutError(f"{path} lists no connection")
    return table


def check_table(placed, table):
    for (instance, pin), after in sorted(table.items(), key=str):
        if instance not in placed.cells:
            raise CutError(f"{instance} of the connection table is not in the placed netlist")
        found = placed.cells[instance][1].get(pin)
        if found != after:
            raise CutError(f"{instance}.{pin} is on {found or '-'}, the connection table says {after or '-'}")


def place_cells(placed, library, cells, owner):
    """The part of every cell that synthesis did not make (the table's spares, the cells that repair
    remapped): the part of the synthesized cells that it drives, through buffers and other such cells, or
    else of those that it reads from. Signals from other parts enter a part at its ports, so what a cell
    drives decides. A cell between two parts, or between none, is refused, since each part is proved on
    its own."""
    spares = sorted(cells)
    neighbours = collections.defaultdict(set)
    driven = collections.defaultdict(set)
    read = collections.defaultdict(set)

    def ends(net, seen):
        found = [("top", None)] if net in placed.outputs else []
        for cell, pin in placed.loads.get(net, []):
            master, pins = placed.cells[cell]
            if PASS.match(master) and cell not in cells and cell not in seen:
                seen.add(cell)
                found += [end for output, declared in library[master].items()
                          if declared[0] == "output" and output in pins for end in ends(pins[output], seen)]
            else:
                found.append((cell, pin))
        return found

    for name in spares:
        master, pins = placed.cells[name]
        for pin, net in pins.items():
            output = library[master][pin.split("[")[0]][0] == "output"
            if output:
                reached = ends(net, set())
            else:
                found, _ = placed.trace(net)
                reached = [(found[1], found[2])] if found[0] == "cell" else []
            for cell, _ in reached:
                if cell in cells:
                    neighbours[name].add(cell)
                    neighbours[cell].add(name)
                elif cell == "top" or cell in owner:
                    (driven if output else read)[name].add("top" if cell == "top" else owner[cell])
    placed_in = {}
    for name in spares:
        if name in placed_in:
            continue
        group, waiting = {name}, [name]
        while waiting:
            for other in neighbours[waiting.pop()] - group:
                group.add(other)
                waiting.append(other)
        found = set().union(*(driven[member] for member in group)) or set().union(*(read[member] for member in group))
        if len(found) != 1:
            raise CutError(f"cells {' '.join(sorted(group))} outside synthesis connect to "
                           f"{len(found)} parts ({' '.join(sorted(found)) or 'none'}), not one")
        part = found.pop()
        placed_in.update({member: part for member in group})
    return placed_in


# SPARE CELLS
def drop_spares(placed, library, prefix, owner, table=None):
    """Checks that every cell under the spare prefix is connected as a spare, and counts them by kind.
    A spare may sit only on spare ties, on the scan_en, clock and reset trees and in a scan chain, and
    only a spare flop's Q may drive anything, and then only scan data inputs or scan_out. The pins of the
    connection table are left out, and a tie may drive the pins that the table moves onto its net."""
    table = table or {}
    spares = sorted(name for name in placed.cells if name.startswith(prefix))
    synthesized = [name for name in spares if name in owner]
    if synthesized:
        raise CutError(f"synthesized cell {synthesized[0]} carries the spare prefix {prefix}")
    ties = {}
    for name in spares:
        master, pins = placed.cells[name]
        if master in TIE_VALUE:
            ties.update({net: name for net in pins.values()})

    def cell_of(driver):
        return driver[0] if driver[0] in placed.cells else None

    def describe(driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        if driver[0] == "const":
            return f"constant {driver[1]}"
        if driver[0] == "open":
            return f"undriven net {driver[1]}"
        return f"{driver[0]}.{driver[1]} ({placed.cells[driver[0]][0]})"

    def behind(net, inverters):
        """The driver of a net behind the layout's buffers, and the parity on the way."""
        parity = 0
        while True:
            if net.startswith("1'b"):
                return ("const", int(net[3])), parity
            driver = placed.driver.get(net)
            if driver is None:
                return ("open", net), parity
            if driver[0] == "port":
                return driver, parity
            master, pins = placed.cells[driver[0]]
            inverting = master.startswith("sg13g2_inv")
            if driver[0].startswith(prefix) or not PASS.match(master) or (inverting and not inverters):
                return driver, parity
            parity ^= inverting
            net = pins["A"]

    def ends(net):
        """The pins and output ports that a net reaches through the layout's buffers and inverters."""
        found = [("port", net)] if net in placed.outputs else []
        for cell, pin in placed.loads.get(net, []):
            master, pins = placed.cells[cell]
            if cell.startswith(prefix) or not PASS.match(master):
                found.append((cell, pin))
                continue
            for output, direction in library[master].items():
                if direction[0] == "output" and output in pins:
                    found += ends(pins[output])
        return found

    def clock_root(driver):
        """The root mux behind a clock gate or root mux output, or None."""
        if cell_of(driver) is None:
            return None
        master, pins = placed.cells[driver[0]]
        if CLOCK_GATE.match(master) and driver[1] == "GCLK":
            found, parity = behind(pins["CLK"], False)
            return None if parity else clock_root(found)
        if MUX.match(master) and driver[1] == "X" and \
                any(placed.trace(pins[pin]) == (("port", "scan_clk"), 0) for pin in ("A0", "A1")):
            return driver[0]
        return None

    def reset_root(driver):
        """The root mux of the clock that a reset bypass mux output was synchronized to, or None."""
        if cell_of(driver) is None or not BYPASS.match(driver[0]) or driver[1] != "X":
            return None
        stage, parity = behind(placed.cells[driver[0]][1]["A0"], False)
        if parity or cell_of(stage) is None or not SCAN_FLOP.match(placed.cells[stage[0]][0]):
            return None
        clock, parity = behind(placed.cells[stage[0]][1]["CLK"], False)
        return None if parity else clock_root(clock)

    counts = collections.Counter()
    for name in spares:
        master, pins = placed.cells[name]
        kind = SPARE_NAME.match(name[len(prefix):])
        if kind is None:
            raise CutError(f"spare {name} ({master}): no group and kind in its name")
        if not any(instance == name for instance, _ in table):
            counts[kind.group(1)] += 1
        flop = SCAN_FLOP.match(master)
        inputs = [pin for pin, declared in library[master].items() if declared[0] == "input"]
        outputs = [pin for pin, declared in library[master].items() if declared[0] == "output"]

        # INPUTS
        clock = reset = None
        for pin in inputs:
            if (name, pin) in table:
                continue
            net = pins.get(pin)
            where = f"spare {name}.{pin}"
            if not outputs:
                if net is not None:
                    raise CutError(f"{where}: on net {net}, but a spare diode must be left open")
                continue
            if net is None:
                raise CutError(f"{where}: open")
            found, parity = behind(net, pin in SCAN_PINS)
            source = f"net {net} from {describe(found)}"
            if flop and pin == "SCE":
                if found != ("port", "scan_en") or parity:
                    raise CutError(f"{where}: {source}, not from the scan_en tree")
            elif flop and pin == "SCD":
                chained = cell_of(found) and SCAN_FLOP.match(placed.cells[found[0]][0]) and found[1] == "Q"
                if not chained and (found[0] != "port" or found[1].split("[")[0] != "scan_in"):
                    raise CutError(f"{where}: {source}, not from a scan flop or scan_in")
            elif flop and pin == "CLK":
                clock = clock_root(found)
                if clock is None:
                    raise CutError(f"{where}: {source}, not from a clock gate or root mux")
            elif flop and pin == "RESET_B":
                reset = reset_root(found)
                if reset is None:
                    raise CutError(f"{where}: {source}, not from a reset bypass mux")
            elif net not in ties:
                raise CutError(f"{where}: {source}, not from a spare tie")
        # A clock or reset pin that the table moves is judged by the table alone.
        if clock != reset and (name, "RESET_B") not in table and (name, "CLK") not in table:
            raise CutError(f"spare {name}.RESET_B: reset synchronized to the clock of {reset}, "
                           f"but CLK comes from {clock}")

        # OUTPUTS
        for pin in outputs:
            net = pins.get(pin)
            if net is None or (name, pin) in table:
                continue
            where = f"spare {name}.{pin}: net {net}"
            if flop and pin == "Q":
                for end in ends(net):
                    if end[0] == "port" and end[1].split("[")[0] != "scan_out":
                        raise CutError(f"{where} reaches port {end[1]}, which is not a scan_out bit")
                    if end[0] != "port" and (end[1] != "SCD" or not SCAN_FLOP.match(placed.cells[end[0]][0])):
                        raise CutError(f"{where} reaches {describe(end)}, which is not a scan data input")
                continue
            reached = ([("port", net)] if net in placed.outputs else []) + placed.loads.get(net, [])
            for end in reached:
                if end[0] != "port" and table.get(end) == net:
                    continue
                if master not in TIE_VALUE:
                    raise CutError(f"{where} drives {describe(end)}, but a spare output must be unloaded")
                if end[0] == "port" or not end[0].startswith(prefix):
                    raise CutError(f"{where} drives {describe(end)}, which is not a spare")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--hierarchy", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--unit", action="append", required=True, help="instance of a unit kept with its ports")
    parser.add_argument("--drop", action="append", default=[], help="top output left out of the top part")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--spare-table", help="connection table of an ECO on the spares")
    parser.add_argument("--routed", action="store_true",
                        help="routed netlist: antenna diodes left out, cells remapped by repair wired as placed")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    library = read_liberty(arguments.lib)
    hierarchy = read_verilog(arguments.hierarchy)
    instantiated = {master for module in hierarchy.values() for master, _, _ in module.instances}
    tops = [name for name in hierarchy if name not in instantiated]
    if len(tops) != 1:
        raise CutError(f"{arguments.hierarchy}: {len(tops)} top modules")
    top_name = tops[0]
    top = hierarchy[top_name]
    placed_modules = read_verilog(arguments.placed)
    if top_name not in placed_modules:
        raise CutError(f"{arguments.placed}: no module {top_name}")
    placed = Placed(placed_modules[top_name], library)

    # PARTS
    units = {name: master for master, name, _ in top.instances if name in arguments.unit}
    missing = sorted(set(arguments.unit) - set(units))
    if missing:
        raise CutError(f"units not found in {arguments.hierarchy}: {' '.join(missing)}")
    views = {"top": flatten(hierarchy, library, top_name, "", set(units.values()))}
    for instance, master in units.items():
        views[instance] = flatten(hierarchy, library, master, f"{instance}.", set())

    # Cells that carry logic must come through the layout unchanged in name, while buffers, inverters and
    # tie cells may come and go.
    owner = {}
    for part, view in views.items():
        for cell, master in view.cells.items():
            if not PASS.match(master) and master not in TIE_VALUE:
                owner[cell] = part
    # ROUTED NETLIST
    # The router's antenna diodes have no output and carry no logic. Repair after placement remaps a few
    # gates into new cells, so synthesized cells may be missing and new ones appear; those parts of a
    # part are wired from the placed netlist, and the proof covers them.
    if arguments.routed:
        for name, (master, pins) in list(placed.cells.items()):
            if name.startswith(arguments.spare_prefix) or any(declared[0] == "output" for declared in library[master].values()):
                continue
            for pin, net in pins.items():
                placed.loads[net].remove((name, pin))
            del placed.cells[name]
    lost = sorted(name for name in owner if name not in placed.cells)
    if lost and not arguments.routed:
        raise CutError(f"{len(lost)} synthesized cells are missing from the placed netlist, first {lost[0]}")
    remapped = sorted(name for name, (master, _) in placed.cells.items()
                      if arguments.routed and not name.startswith(arguments.spare_prefix) and name not in owner
                      and not (PASS.match(master) or master in TIE_VALUE or BYPASS.match(name)))
    if not arguments.spare_prefix:
        raise CutError("empty spare prefix")
    table = {}
    if arguments.spare_table:
        table = read_table(arguments.spare_table)
        check_table(placed, table)
    spares = drop_spares(placed, library, arguments.spare_prefix, owner, table)

    # The table's spares that carry logic join the part they connect to; its buffers, inverters and ties
    # are traced through like the layout's own.
    table_spares = {instance for instance, _ in table if instance.startswith(arguments.spare_prefix)}
    table_logic = {name for name in table_spares if not PASS.match(placed.cells[name][0])
                   and placed.cells[name][0] not in TIE_VALUE and not SCAN_FLOP.match(placed.cells[name][0])}
    used = place_cells(placed, library, table_logic | set(remapped), owner) if table_logic or remapped else {}
    logic = {name: part for name, part in used.items()
             if not PASS.match(placed.cells[name][0]) and placed.cells[name][0] not in TIE_VALUE}
    owner.update(logic)
    if table:
        spare_parts = [part for name, part in used.items() if name in table_spares]
        print(f"connection table: {len(table)} pins, {len(table_spares)} spares used "
              f"({', '.join(f'{part} {spare_parts.count(part)}' for part in sorted(set(spare_parts)))})")
    if arguments.routed:
        print(f"routed netlist: {len(lost)} synthesized cells remapped away, {len(remapped)} remapped cells")
    for name, (master, pins) in placed.cells.items():
        if name.startswith(arguments.spare_prefix):
            continue
        if name not in owner and not (PASS.match(master) or master in TIE_VALUE or BYPASS.match(name)):
            raise CutError(f"placed cell {name} ({master}) is not in the synthesized netlist")
    listed = ", ".join(f"{kind} {count}" for kind, count in sorted(spares.items()))
    print(f"spares dropped: {sum(spares.values())}" + (f" ({listed})" if listed else ""))

    def origin(part, source, parity=0):
        """A synthesized source followed through the borders of parts to a cell, top port or constant."""
        source, more = views[part].follow(source)
        parity ^= more
        if source[0] == "box":
            return origin(source[1], views[source[1]].outputs[source[2]], parity)
        if source[0] == "port" and part != "top":
            return origin("top", views["top"].boxes[part][source[1]], parity)
        if source[0] == "const":
            return source, 0
        return source, parity

    # PART NETLISTS
    # A pin is connected to the source that synthesis gave it inside its own part, once the placed netlist
    # is seen to reach the same cell, port or constant through the same parity. Buffer chains thus become
    # a wire or one inverter, and the scan pins that synthesis never saw are traced in the placed netlist.
    os.makedirs(arguments.out, exist_ok=True)
    held = []
    rewired = []
    summary = []
    for part, view in views.items():
        if part == "top":
            module_name = top_name
            ports = {name: placed.module.ports[name] for name in placed.module.order if name not in arguments.drop}
            strip = ""
        else:
            module_name = units[part]
            ports = {name: hierarchy[module_name].ports[name] for name in hierarchy[module_name].order}
            strip = f"{part}."
        port_bits = {bit: declaration[0] for name, declaration in ports.items() for bit in bits_of(name, declaration)}
        cells = []
        inverters = {}
        assigns = []

        def local(name):
            return name[len(strip):] if strip and name.startswith(strip) else name

        def net_of(source):
            """The part's net for a local source."""
            kind = source[0]
            if kind == "cell":
                if source[1] not in placed.cells:
                    raise CutError(f"{source[1]} is missing from the placed netlist but feeds a border of part {part}")
                if owner.get(source[1]) != part:
                    raise CutError(f"{source[1]} is used in part {part} but lies outside it")
                return placed.cells[source[1]][1][source[2]]
            if kind == "port":
                return source[1]
            if kind == "box":
                return f"{source[1]}/{source[2]}"
            return f"1'b{source[1]}"

        def with_parity(net, parity):
            if not parity:
                return net
            if net.startswith("1'b"):
                return f"1'b{1 - int(net[3])}"
            if net not in inverters:
                name = f"cut_inverter_{len(inverters)}"
                inverters[net] = name
                cells.append((INVERTER, name, {"Y": name, "A": net}))
            return inverters[net]

        def local_source(pin_name, synthesized, net):
            """The part's net for a pin that synthesis connected, once the placed source is seen to agree."""
            found = placed.trace(net)
            wanted = origin(part, synthesized)
            if found != wanted and arguments.routed:
                rewired.append(pin_name)
                return table_source(pin_name, net)
            if found != wanted:
                raise CutError(f"{pin_name}: placed source {found}, synthesized source {wanted}")
            return with_parity(net_of(view.follow(synthesized)[0]), view.follow(synthesized)[1])

        # Sources that enter the part, for the scan pins that synthesis did not see.
        entering = {}
        if part == "top":
            entering.update({("port", bit): (bit, 0) for bit, direction in port_bits.items() if direction == "input"})
            for instance in units:
                for bit, synthesized in views[instance].outputs.items():
                    found, parity = origin(instance, synthesized)
                    entering.setdefault(found, (f"{instance}/{bit}", parity))
        else:
            for bit, direction in port_bits.items():
                if direction == "input":
                    found, parity = origin("top", views["top"].boxes[part][bit])
                    entering.setdefault(found, (bit, parity))

        def table_source(pin_name, net):
            """The part's net for a pin that the table connects, from the placed netlist alone."""
            found, parity = placed.trace(net)
            if found[0] == "const":
                return f"1'b{found[1]}"
            if found[0] == "cell" and owner.get(found[1]) == part:
                return with_parity(net_of(found), parity)
            if found in entering:
                entry, entry_parity = entering[found]
                return with_parity(entry, parity ^ entry_parity)
            raise CutError(f"{pin_name}: placed source {found} reaches neither a cell nor an input of part {part}")

        def scan_source(pin_name, net):
            found, parity = placed.trace(net)
            if pin_name.endswith(".SCE") and found != ("const", 0) and (found != ("port", "scan_en") or parity):
                raise CutError(f"{pin_name}: test enable driven from {found}, not from scan_en")
            if found[0] == "const":
                return f"1'b{found[1]}"
            if found[0] == "cell" and owner.get(found[1]) == part:
                return with_parity(net_of(found), parity)
            if found in entering:
                entry, entry_parity = entering[found]
                return with_parity(entry, parity ^ entry_parity)
            held.append((part, pin_name, found))
            return "1'b0"

        for name in sorted(cell for cell in view.cells if owner.get(cell) == part and cell in placed.cells):
            master, pins = placed.cells[name]
            connections = {}
            for pin, net in pins.items():
                if library[master][pin.split("[")[0]][0] == "output":
                    connections[pin] = net
                elif (name, pin) in table:
                    connections[pin] = table_source(f"{name}.{pin}", net)
                elif pin in SCAN_PINS and (SCAN_FLOP.match(master) or master == "sg13g2_slgcp_1"):
                    connections[pin] = scan_source(f"{name}.{pin}", net)
                elif (name, pin) in view.sources:
                    connections[pin] = local_source(f"{name}.{pin}", view.sources[(name, pin)], net)
                else:
                    raise CutError(f"{name}.{pin}: connected in the placed netlist only")
            for pin in view.pins[name]:
                if pin not in pins:
                    raise CutError(f"{name}.{pin}: open in the placed netlist")
            cells.append((master, local(name), connections))

        for name in sorted(cell for cell, owned in logic.items() if owned == part):
            master, pins = placed.cells[name]
            connections = {}
            for pin, net in pins.items():
                if library[master][pin.split("[")[0]][0] == "output":
                    connections[pin] = net
                elif pin in SCAN_PINS and SCAN_FLOP.match(master):
                    connections[pin] = scan_source(f"{name}.{pin}", net)
                else:
                    connections[pin] = table_source(f"{name}.{pin}", net)
            cells.append((master, name, connections))

        for bit, direction in port_bits.items():
            if direction != "output":
                continue
            synthesized = view.outputs.get(bit)
            if synthesized is None:
                raise CutError(f"{part}: output {bit} has no synthesized source")
            end = local_source(f"output {bit}", synthesized, bit) if part == "top" \
                else with_parity(net_of(view.follow(synthesized)[0]), view.follow(synthesized)[1])
            if end != bit:
                assigns.append((bit, end))

        if part == "top":
            for instance, master in units.items():
                connections = {}
                for bit, synthesized in view.boxes[instance].items():
                    connections[bit] = with_parity(net_of(view.follow(synthesized)[0]), view.follow(synthesized)[1])
                for bit in views[instance].outputs:
                    connections[bit] = f"{instance}/{bit}"
                cells.append((master, instance, connections))

        write_part(os.path.join(arguments.out, f"{part}.v"), module_name, ports, cells, assigns, port_bits,
                   library, hierarchy)
        summary.append((part, module_name, sum(1 for cell in cells if cell[0] in library) - len(inverters),
                        len(inverters), sum(1 for entry in held if entry[0] == part)))

    with open(os.path.join(arguments.out, "held.txt"), "w") as listing:
        for part, pin, found in held:
            listing.write(f"{part}\t{pin}\t{found}\n")
    if arguments.routed:
        print(f"pins wired from the placed netlist, where repair changed their source: {len(rewired)}")
    print(f"{'part':<14} {'module':<20} {'cells':>7} {'inverters':>10} {'scan pins held':>15}")
    for row in summary:
        print(f"{row[0]:<14} {row[1]:<20} {row[2]:>7} {row[3]:>10} {row[4]:>15}")


def bits_of(name, declaration):
    msb, lsb = declaration[1], declaration[2]
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def write_part(path, module_name, ports, cells, assigns, port_bits, library, hierarchy):
    def net(name):
        if name is None:
            raise CutError(f"{path}: open connection")
        if name.startswith("1'b") or name in port_bits:
            return name
        return f"\\{name} "

    wires = set()
    lines = [f"module {module_name}({', '.join(ports)});"]
    for name, (direction, msb, lsb) in ports.items():
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    body = []
    for master, name, connections in cells:
        parts = []
        if master in library:
            grouped = collections.OrderedDict()
            for pin, value in connections.items():
                grouped.setdefault(pin.split("[")[0], {})[pin] = value
            for pin, values in grouped.items():
                direction, first, last = library[master][pin]
                if first is None:
                    parts.append(f".{pin}({net(values[pin])})")
                else:
                    step = -1 if first >= last else 1
                    ordered = [values.get(f"{pin}[{index}]") for index in range(first, last + step, step)]
                    parts.append(f".{pin}({{{', '.join(net(value) for value in ordered)}}})")
        else:
            module = hierarchy[master]
            for port in module.order:
                parts.append(f".{port}({{{', '.join(net(connections.get(bit)) for bit in module.bits(port))}}})")
        wires.update(connections.values())
        body.append(f"  {master} \\{name}  ({', '.join(parts)});")
    for target, source in assigns:
        wires.add(source)
        body.append(f"  assign {net(target)} = {net(source)};")
    lines += [f"  wire {net(name)};" for name in sorted(wire for wire in wires if wire is not None)
              if not name.startswith("1'b") and name not in port_bits]
    lines += body
    lines.append("endmodule")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except CutError as error:
        sys.exit(f"CUT {error}")
