#!/usr/bin/env python3
import argparse
import json
import re
import sys


class ChainError(Exception):
    pass


def fail(message):
    raise ChainError(message)


# LIBERTY
def read_cells(path):
    """Returns, for each cell, its input pins, output functions and whether it is a scan flop."""
    text = open(path).read()
    cells = {}
    starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text, re.M)]
    if not starts:
        fail(f"no cell found in {path}")
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        inputs = []
        functions = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            block = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
            if direction is None:
                continue
            if direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif direction.group(1) == "output":
                function = re.search(r'function\s*:\s*"([^"]*)"', block)
                functions[pin.group(1)] = function.group(1).replace(" ", "") if function else None
        sequential = re.search(r'\bff\s*\(', body) is not None
        cells[match.group(1)] = {
            "inputs": inputs,
            "functions": functions,
            "scan": sequential and "SCD" in inputs and "SCE" in inputs,
        }
    return cells


def pass_through(cell):
    """Returns (input pin, inverts) for a one-input buffer or inverter, else None."""
    if cell is None or len(cell["inputs"]) != 1 or len(cell["functions"]) != 1:
        return None
    pin = cell["inputs"][0]
    function = next(iter(cell["functions"].values()))
    if function in (pin, f"({pin})"):
        return pin, False
    if function in (f"!{pin}", f"(!{pin})", f"!({pin})", f"{pin}'"):
        return pin, True
    return None


# NETLIST
def read_netlist(netlist, liberty, top_name, chains):
    """Returns the top module, the cells and each net bit's driver."""
    cells = read_cells(liberty)
    modules = json.load(open(netlist))["modules"]
    if top_name not in modules:
        fail(f"no module {top_name} in {netlist}")
    top = modules[top_name]

    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for position, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, position)
    for name, instance in top["cells"].items():
        for pin, direction in instance["port_directions"].items():
            if direction != "output":
                continue
            for bit in instance["connections"][pin]:
                if bit in drivers:
                    fail(f"net bit {bit} has two drivers, {drivers[bit]} and {name}/{pin}")
                drivers[bit] = ("cell", name, pin)

    for port in ("scan_in", "scan_out"):
        if port not in top["ports"] or len(top["ports"][port]["bits"]) != chains:
            fail(f"{top_name} has no {chains}-bit port {port}")
    return top, cells, drivers


def scan_flops(top, cells):
    return [name for name, instance in top["cells"].items() if cells.get(instance["type"], {}).get("scan")]


def reset_driven(top, cells, drivers, name):
    """Whether a flop's RESET_B comes from a reset rather than a tie cell or a constant."""
    bit = top["cells"][name]["connections"]["RESET_B"][0]
    for _ in range(len(top["cells"]) + 1):
        if isinstance(bit, str):
            return False
        driver = drivers.get(bit)
        if driver is None:
            fail(f"{name}/RESET_B is undriven")
        if driver[0] == "port":
            return True
        instance = top["cells"][driver[1]]
        if instance["type"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            return False
        through = pass_through(cells.get(instance["type"]))
        if through is None:
            return True
        bit = instance["connections"][through[0]][0]
    fail(f"{name}/RESET_B sits on a loop")


# CHAINS
def trace_chain(top, cells, drivers, chain):
    """Walks a chain backwards, since every net has one driver: from scan_out through buffers, inverters
    and delay cells to a flop's output, then from that flop's SCD, until scan_in. Returns the flops from
    scan_out back and, for each, whether scan_out shows it inverted."""
    bit = top["ports"]["scan_out"]["bits"][chain]
    flops = []
    values = []
    inverts = False
    seen = set()
    steps = 0
    while True:
        steps += 1
        if steps > 10 * len(top["cells"]) + 10:
            fail(f"chain {chain} does not end")
        if isinstance(bit, str):
            fail(f"chain {chain} is held at constant {bit} after {len(flops)} flops")
        driver = drivers.get(bit)
        if driver is None:
            fail(f"chain {chain} has an undriven net after {len(flops)} flops")
        kind, name, pin = driver
        if kind == "port":
            if name == "scan_in" and pin == chain:
                break
            fail(f"chain {chain} reaches port {name}[{pin}] instead of scan_in[{chain}]")
        instance = top["cells"][name]
        cell = cells.get(instance["type"])
        if cell is not None and cell["scan"]:
            function = cell["functions"].get(pin) or ""
            if function.startswith("!") or function.endswith("N"):
                inverts = not inverts
            if name in seen:
                fail(f"chain {chain} passes flop {name} twice")
            seen.add(name)
            flops.append(name)
            values.append(int(inverts))
            bit = instance["connections"]["SCD"][0]
            continue
        through = pass_through(cell)
        if through is None:
            fail(f"chain {chain} passes through {instance['type']} {name} after {len(flops)} flops")
        input_pin, inverting = through
        inverts ^= inverting
        bit = instance["connections"][input_pin][0]
    if not flops:
        fail(f"chain {chain} holds no flop")
    return flops, values, inverts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist as Yosys JSON")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--top", default="abelia_gdc")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    arguments = parser.parse_args()

    top, cells, drivers = read_netlist(arguments.netlist, arguments.liberty, arguments.top, arguments.chains)
    owner = {}
    lengths = []
    inversions = []
    reset_flops = []     # per chain, from scan_out back: whether the flop has a reset
    reset_values = []    # and what scan_out shows of it once it is cleared
    for chain in range(arguments.chains):
        flops, values, inverts = trace_chain(top, cells, drivers, chain)
        for name in flops:
            if name in owner:
                fail(f"flop {name} is on chain {owner[name]} and chain {chain}")
            owner[name] = chain
        lengths.append(len(flops))
        inversions.append(int(inverts))
        reset_flops.append([int(reset_driven(top, cells, drivers, name)) for name in flops])
        reset_values.append(values)
        print(f"SCAN_SHIFT chain {chain}: {len(flops)} flops{', inverted' if inverts else ''}")

    # EVERY SCAN FLOP ON A CHAIN
    stray = [name for name in scan_flops(top, cells) if name not in owner]
    if stray:
        fail(f"{len(stray)} scan flops lie on no chain, {stray[0]} first")

    with open(arguments.package, "w") as package:
        package.write("package scan_chains;\n")
        package.write("  timeunit 1ns;\n  timeprecision 1ps;\n")
        package.write(f"  localparam int Chains = {arguments.chains};\n")
        package.write(f"  localparam int Length [Chains] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit Inverts [Chains] = '{{{', '.join(map(str, inversions))}}};\n")
        longest = max(lengths)
        package.write(f"  localparam int Longest = {longest};\n")
        for label, table in (("ResetFlop", reset_flops), ("ResetValue", reset_values)):
            words = []
            for bits in table:
                value = sum(bit << position for position, bit in enumerate(bits))
                words.append(f"{longest}'h{value:x}")
            package.write(f"  localparam bit [Longest-1:0] {label} [Chains] = '{{{', '.join(words)}}};\n")
        package.write("endpackage\n")
    print(f"SCAN_SHIFT {len(owner)} flops on {arguments.chains} chains, longest {longest}, "
          f"{sum(map(sum, reset_flops))} of them with a reset")


if __name__ == "__main__":
    try:
        main()
    except ChainError as error:
        print(f"SCAN_SHIFT FAIL {error}")
        sys.exit(1)
