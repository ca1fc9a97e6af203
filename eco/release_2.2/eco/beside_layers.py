#!/usr/bin/env python3
import argparse
import re
import sys

RESULT = re.compile(r"^beside (four layers|layers [0-9 and]+): (.+): wrong lines (\d+), underflow flag (\d+), "
                    r"wrong pixels (\d+)$")
RUNS = re.compile(r"an RLE of (\d+)-pixel runs")
EXPECTED_RLE = [1, 2, 7, 8, 64, 150, 200, 1023, 1024, 4096]

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--fail-from", type=int, required=True)
options = parser.parse_args()

draws = []
with open(options.log) as log:
    lines = log.read().splitlines()
for line in lines:
    match = RESULT.match(line)
    if match:
        layers, what = match.group(1), match.group(2)
        wrong_lines, underflow, wrong_pixels = (int(match.group(i)) for i in (3, 4, 5))
        draws.append((layers, what, wrong_lines, underflow, wrong_pixels))
failures = [line for line in lines if line.startswith("BENCH FAIL")]

problems = []
seen = {}
for layers, what, wrong_lines, underflow, wrong_pixels in draws:
    failed = wrong_lines > 0 or underflow != 0 or wrong_pixels > 0
    print(f"{'FAIL' if failed else 'pass'}  {what} beside {layers}: wrong lines {wrong_lines}, underflow flag {underflow}, "
          f"wrong pixels {wrong_pixels}")
    match = RUNS.fullmatch(what)
    if match and layers == "four layers":
        seen[int(match.group(1))] = failed

for run in EXPECTED_RLE:
    if run not in seen:
        problems.append(f"no result for an RLE of {run}-pixel runs")
    elif run >= options.fail_from and not seen[run]:
        problems.append(f"an RLE of {run}-pixel runs passed")
if not any(line == "BENCH PASS" for line in lines) and not failures:
    problems.append("the run printed neither BENCH PASS nor BENCH FAIL")
if not failures:
    problems.append("the run printed no BENCH FAIL")

print("first failing lines:")
for line in failures[:6]:
    print("  " + line)
for problem in problems:
    print("FAULT NOT SHOWN: " + problem)
if problems:
    sys.exit(1)
print(f"FAULT SHOWN: every RLE of runs of {options.fail_from} pixels or more failed")
