"""Routed SPEF with the nets that an ECO changed taken from a placement estimate.

usage: eco2_reset_splice.py ROUTED ESTIMATE CHANGED_NETS FACTOR OUT
"""
import re
import sys

routed_path, estimate_path, changed_path, factor, out_path = sys.argv[1:]
factor = float(factor)
changed = {line.strip() for line in open(changed_path) if line.strip()}
index = re.compile(r"\*(\d+)")


def name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*D_NET") or line.startswith("*PORTS"):
                break
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0][1:]] = parts[1]
    return names


def unescaped(name):
    return name.replace("\\", "")


# NETS OF THE ESTIMATE
estimate = open(estimate_path).read().splitlines()
estimate_names = name_map(estimate)
spliced = []
found = set()
block = None
for line in estimate:
    if line.startswith("*D_NET"):
        parts = line.split()
        net = unescaped(index.sub(lambda match: estimate_names[match.group(1)], parts[1]))
        block = [] if net in changed else None
        if block is not None:
            found.add(net)
            full = index.sub(lambda match: estimate_names[match.group(1)], parts[1])
            block.append("*D_NET %s %.6g" % (full, float(parts[2]) * factor))
        continue
    if block is None:
        continue
    expanded = index.sub(lambda match: estimate_names[match.group(1)], line)
    if block and re.match(r"^\d+ ", line) and section == "CAP":
        fields = expanded.split()
        fields[-1] = "%.6g" % (float(fields[-1]) * factor)
        expanded = " ".join(fields)
    if line.startswith("*CAP"):
        section = "CAP"
    elif line.startswith("*RES") or line.startswith("*CONN"):
        section = line.strip()[1:]
    block.append(expanded)
    if line.startswith("*END"):
        spliced.extend(block + [""])
        block = None
# Tie nets carry no estimate, as they are constant and untimed, so they keep their routed wires.
missing = changed - found
untimed = {net for net in missing if re.match(r"spare_net_g\d+_tie_\d+$", net)}
if missing - untimed:
    sys.exit("SPLICE nets missing from the estimate: " + " ".join(sorted(missing - untimed)))
changed = found

# ROUTED NETS, LESS THE CHANGED ONES
routed_names = {}
dropped = 0
with open(routed_path) as routed, open(out_path, "w") as out:
    inside_map = False
    skipping = False
    for line in routed:
        if line.startswith("*NAME_MAP"):
            inside_map = True
        elif inside_map and (line.startswith("*PORTS") or line.startswith("*D_NET")):
            inside_map = False
        if inside_map:
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                routed_names[parts[0][1:]] = parts[1]
        if line.startswith("*D_NET"):
            token = line.split()[1]
            net = unescaped(index.sub(lambda match: routed_names[match.group(1)], token))
            skipping = net in changed
            dropped += skipping
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
    out.write("\n" + "\n".join(spliced) + "\n")
print("SPLICE %d routed nets replaced, %d estimated nets written, capacitance x %.2f, %d tie nets kept as routed"
      % (dropped, len(found), factor, len(untimed)))
