#!/usr/bin/env python3
import argparse
import re

# Run length in pixels: lowest rate in pixels per core cycle, and release 2.1's own rate (run bench-4).
# Each bound is 98% of release 2.1's rate.
BOUNDS = {
    1: (0.453, 0.462),
    4: (0.757, 0.772),
    16: (0.921, 0.940),
    64: (0.963, 0.983),
    1024: (0.978, 0.998),
}

PREFIX = "FIGURE rle_pixels_per_cycle_run_"
FIGURE = re.compile(r"^FIGURE rle_pixels_per_cycle_run_(\d+) (\d+(?:\.\d+)?)$")


def read_rates(path):
    """The rate of each run length, and the problems found on the way."""
    problems = []
    rates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return rates, [f"cannot read {path}: {error}"]
    if not any(line.startswith("BENCH PASS") for line in lines):
        problems.append(f"{path} has no BENCH PASS line")
    for line in lines:
        if line.startswith("BENCH FAIL"):
            problems.append(f"the run failed: {line}")
        if not line.startswith(PREFIX):
            continue
        match = FIGURE.match(line)
        if not match:
            problems.append(f"unparsed line '{line}'")
            continue
        run = int(match.group(1))
        if run not in BOUNDS:
            problems.append(f"unexpected run length in '{line}'")
        elif run in rates:
            problems.append(f"run {run} reported twice")
        else:
            rates[run] = float(match.group(2))
    return rates, problems


def main():
    parser = argparse.ArgumentParser(description="RLE drawing rates of the rle_rate run against their bounds")
    parser.add_argument("--bench-status", type=int, default=0, help="exit status of the bench run")
    parser.add_argument("log", help="log of the rle_rate run")
    arguments = parser.parse_args()

    rates, problems = read_rates(arguments.log)
    if arguments.bench_status != 0:
        problems.append(f"the bench run exited with status {arguments.bench_status}")

    print(f"RLE_RATE {'run, px':>8} {'figure':>8} {'bound':>7} {'2.1':>7}")
    for run, (bound, release) in BOUNDS.items():
        if run not in rates:
            problems.append(f"no rate for runs of {run} px")
            print(f"RLE_RATE {run:>8} {'none':>8} {bound:7.3f} {release:7.3f}  missing")
            continue
        verdict = "" if rates[run] >= bound else "  under the bound"
        if verdict:
            problems.append(f"runs of {run} px draw {rates[run]:.3f} px/cycle, under {bound:.3f}")
        print(f"RLE_RATE {run:>8} {rates[run]:8.3f} {bound:7.3f} {release:7.3f}{verdict}")

    for problem in problems:
        print(f"RLE_RATE FAIL {problem}")
    if problems:
        raise SystemExit(1)
    print(f"RLE_RATE PASS every run length at or above its bound, {arguments.log}")


if __name__ == "__main__":
    main()
