import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*?)\)")
ENABLE_KIND = re.compile(r"\$_S?DFFE_\w*$")
INDEX = re.compile(r"(\[\d+\])+$")
ROOT_GATES = "u_clock_reset."


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: ungated_banks.py SYNTH_NETLIST")
    text = open(sys.argv[1]).read()
    cells = [(m.group(1), m.group(2).lstrip("\\"), dict((k, v.strip()) for k, v in PIN.findall(m.group(3))))
             for m in CELL.finditer(text)]
    if not cells:
        raise SystemExit(f"{sys.argv[1]}: no cells")
    gate_of = {}
    for master, name, pins in cells:
        if master == "sg13g2_slgcp_1" and not name.startswith(ROOT_GATES):
            gate_of[pins["GCLK"]] = name

    # BANKS
    # A register's bank is its name without the bit index; it counts as gated when a leaf gate drives its clock.
    banks = collections.defaultdict(lambda: [0, 0])
    for master, name, pins in cells:
        if not master.startswith("sg13g2_dfr"):
            continue
        register = name.split("$")[0]
        if not ENABLE_KIND.search(name):
            continue
        bank = INDEX.sub("", register)
        banks[bank][0 if pins.get("CLK") in gate_of else 1] += 1

    gated = sum(bits for bits, _ in banks.values())
    ungated = sum(bits for _, bits in banks.values())
    print(f"enable registers {gated + ungated}: {gated} behind leaf gates, {ungated} with their enable in logic")
    print(f"{'bank':<70} {'gated':>6} {'ungated':>8}")
    for bank, (on, off) in sorted(banks.items(), key=lambda item: (-item[1][1], item[0])):
        if off:
            print(f"{bank:<70} {on:>6} {off:>8}")


main()
