import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")

counts = collections.Counter()
macros = collections.Counter()
for line in open(sys.argv[1]):
    match = INSTANCE.match(line)
    if not match:
        continue
    cell, name = match.groups()
    if cell.startswith("sg13g2_fill_"):
        continue
    name = name.lstrip("\\")
    unit = name.split(".")[0] if "." in name else "top"
    if cell.startswith("RM_"):
        macros[unit] += 1
    else:
        counts[unit] += 1

print(f"{'unit':<20} {'cells':>8} {'macros':>7}")
for unit in sorted(set(counts) | set(macros), key=lambda name: -counts[name]):
    print(f"{unit:<20} {counts[unit]:>8} {macros[unit]:>7}")
print(f"{'total':<20} {sum(counts.values()):>8} {sum(macros.values()):>7}")
