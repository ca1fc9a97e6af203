#!/usr/bin/env python3
import re
import sys

FIGURE = re.compile(r"^FIGURE rle_pixels_per_cycle_run_(\d+) ([0-9.]+)$")
RUNS = [1, 4, 16, 64, 1024]


def rates(path):
    found = {}
    with open(path) as log:
        lines = log.read().splitlines()
    if "BENCH PASS" not in lines:
        sys.exit(f"{path}: the rle_rate run did not pass")
    for line in lines:
        match = FIGURE.match(line)
        if match:
            found[int(match.group(1))] = float(match.group(2))
    missing = [run for run in RUNS if run not in found]
    if missing:
        sys.exit(f"{path}: no rate for runs of {missing}")
    return found


before = rates(sys.argv[1])
after = rates(sys.argv[2])
print(f"{'run, pixels':>12}  {'2.1':>6}  {'2.2':>6}  {'change':>7}")
for run in RUNS:
    change = (after[run] - before[run]) / before[run] * 100
    note = "  loss over 10%" if change < -10 else ""
    print(f"{run:>12}  {before[run]:6.3f}  {after[run]:6.3f}  {change:+6.1f}%{note}")
