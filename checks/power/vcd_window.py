#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"IDLE_POWER FAIL {message}")
    sys.exit(1)


def figure(log, name):
    """The value of a FIGURE line that the bench printed."""
    found = None
    for line in open(log, errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE" and words[1] == name:
            found = float(words[2])
    if found is None:
        fail(f"no FIGURE {name} in {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench run with its FIGURE lines")
    parser.add_argument("--start", required=True, help="figure that opens the window, in ns")
    parser.add_argument("--end", required=True, help="figure that closes the window, in ns")
    parser.add_argument("trace")
    parser.add_argument("window")
    arguments = parser.parse_args()

    start_ns = figure(arguments.log, arguments.start)
    end_ns = figure(arguments.log, arguments.end)
    if end_ns <= start_ns:
        fail(f"window {arguments.start} {start_ns} ns to {arguments.end} {end_ns} ns is empty")

    # HEADER
    source = open(arguments.trace, errors="replace")
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        fail(f"{arguments.trace} has no end of definitions")
    # Real variables, such as the access times inside the SRAM models, are no signals of the netlist, and
    # the timer's trace reader stops on their values, so they leave the window.
    reals = set()
    kept = []
    for line in header:
        words = line.split()
        if len(words) >= 4 and words[0] == "$var" and words[1] == "real":
            reals.add(words[3])
        else:
            kept.append(line)
    header = kept
    scale = re.search(r"\$timescale\s+(\d+)\s*([munpf]?s)\s+\$end", " ".join(header))
    if scale is None:
        fail(f"{arguments.trace} has no timescale")
    tick_ns = int(scale.group(1)) * UNITS[scale.group(2)]
    start = int(round(start_ns / tick_ns))
    end = int(round(end_ns / tick_ns))

    # VALUES
    # Changes before the window only set the values that the window starts from. The window opens with
    # every value dumped at its start time and closes with a time stamp at its end.
    values = {}
    window = open(arguments.window, "w")
    window.writelines(header)
    opened = False
    closed = False
    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            if time > end:
                window.write(f"#{end}\n")
                closed = True
                break
            if not opened and time >= start:
                window.write(f"#{start}\n$dumpvars\n")
                window.writelines(f"{value}\n" for value in values.values())
                window.write("$end\n")
                opened = True
            if opened and time > start:
                window.write(line)
            continue
        if line.startswith("$") or not line.strip():
            continue
        text = line.rstrip("\n")
        if text[0] in "bBrR":
            code = text.split()[1]
        else:
            code = text[1:]
        if code in reals:
            continue
        if opened:
            window.write(line)
        else:
            values[code] = text
    window.close()
    if not closed:
        fail(f"{arguments.trace} ends before {arguments.end} at {end_ns} ns")
    print(f"IDLE_POWER window {arguments.start} {start_ns} ns to {arguments.end} {end_ns} ns, "
          f"{len(values)} signals, written to {arguments.window}")


if __name__ == "__main__":
    main()
