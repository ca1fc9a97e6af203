import collections
import os
import re
import sys

import cell_kinds

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REBUFFER = re.compile(r"^(rebuffer|split)")


def is_output(pin):
    return pin in OUTPUTS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: rebuffer_nets.py FLOW_DIR STAGE")
    folder, stage = sys.argv[1:]
    cells = cell_kinds.read_components(os.path.join(folder, f"{stage}.def"))
    nets = cell_kinds.read_nets(os.path.join(folder, f"{stage}.def"))
    pins_of = collections.defaultdict(dict)
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
            if inst != "PIN" and is_output(pin):
                driver[net] = (inst, pin)
        if net not in driver:
            for inst, pin in pins:
                if inst == "PIN":
                    driver[net] = ("PIN", pin)

    # ROOTS
    # Each added buffer is followed back through the others to the net that it was added on.
    def root(inst):
        net = None
        while REBUFFER.match(inst):
            net = pins_of[inst].get("A")
            if net not in driver:
                raise SystemExit(f"{inst}: input net {net} has no driver")
            inst = driver[net][0]
        return net

    def sinks(net, seen):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN" or is_output(pin):
                continue
            if REBUFFER.match(inst):
                output = pins_of[inst].get("X") or pins_of[inst].get("Y")
                if output and output not in seen:
                    seen.add(output)
                    found += sinks(output, seen)
            else:
                found.append((inst, pin))
        return found

    added = [inst for inst in cells if REBUFFER.match(inst)]
    if not added:
        raise SystemExit(f"{stage}.def holds no rebuffer or split cells")
    per_net = collections.Counter(root(inst) for inst in added)

    # KINDS
    kinds = collections.Counter()
    kind_nets = collections.Counter()
    for net, count in per_net.items():
        inst, pin = driver[net]
        master = cells.get(inst, "")
        if inst == "PIN":
            source = f"port {pin}"
        elif inst.endswith(".scan_bypass"):
            source = "reset"
        elif master.startswith("sg13g2_sdf") or master.startswith("sg13g2_dfr"):
            source = "register"
        else:
            source = "logic"
        loads = sinks(net, {net})
        fanout = "up to 8" if len(loads) <= 8 else "9 to 32" if len(loads) <= 32 else "over 32"
        load_pins = collections.Counter(load_pin for _, load_pin in loads)
        target = "reset pins" if load_pins["RESET_B"] > len(loads) / 2 else \
            "clock gate enables" if load_pins["GATE"] > len(loads) / 2 else "data pins"
        key = (source, target, fanout)
        kinds[key] += count
        kind_nets[key] += 1

    print(f"{len(added)} cells on {len(per_net)} nets")
    print(f"{'driver':<16} {'loads':<19} {'fanout':<8} {'nets':>6} {'cells':>6}")
    for key, count in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"{key[0]:<16} {key[1]:<19} {key[2]:<8} {kind_nets[key]:>6} {count:>6}")


main()
