#!/usr/bin/env python3
import argparse
import fnmatch
import sys

# The model may read this much on the safe side of the block (a larger setup or hold, a later late or an
# earlier early clock-to-output), and this much on the other side.
PESSIMISM_NS = 0.050
OPTIMISM_NS = 0.010

# Larger is worse for every figure but the early clock-to-output.
WORSE_IF_LARGER = {"setup": True, "hold": True, "clock_to_output_late": True, "clock_to_output_early": False}

# Ports that need no arc of their own in a mode, since they are clocks, held by case analysis or reach no
# register, and the resets, whose hold is not checked.
NO_ARCS = {
    "func": ["*_clk", "scan_en", "scan_mode", "scan_in*"],
    "shift": ["*_clk", "scan_en", "scan_mode", "axi_*", "ring_in_*", "*_rst_n"],
}
NO_HOLD = {"func": ["*_rst_n"], "shift": []}


def fail(message):
    print(f"HANDOFF FAIL {message}")
    sys.exit(1)


def load(path):
    figures = {}
    try:
        lines = open(path).readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 4 or words[2] not in WORSE_IF_LARGER:
            fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
        try:
            figures[(words[0], words[1], words[2])] = float(words[3])
        except ValueError:
            fail(f"{path}:{number}: unparsed figure: {line.rstrip()}")
    if not figures:
        fail(f"{path} holds no figures")
    return figures


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True, choices=sorted(NO_ARCS))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--input-slew", type=float, default=0.0, help="slew at the data inputs, ns")
    parser.add_argument("--ports", required=True, help="file of 'direction name' lines, one a port bit")
    parser.add_argument("--summary", required=True, help="file for the worst figures of each clock")
    parser.add_argument("--misses", help="file for every figure beyond the tolerance, one a line")
    parser.add_argument("block")
    parser.add_argument("model")
    options = parser.parse_args()
    block = load(options.block)
    model = load(options.model)
    label = f"liberty {options.mode} {options.corner}"
    if options.input_slew:
        label += f" at {options.input_slew:g} ns input slew"
    failed = []
    misses = []

    # ARCS
    only_block = sorted(set(block) - set(model))
    only_model = sorted(set(model) - set(block))
    for key in only_block:
        failed.append(f"{' '.join(key)}: in the block, not in the model")
    for key in only_model:
        failed.append(f"{' '.join(key)}: in the model, not in the block")

    ports = [line.split() for line in open(options.ports) if line.strip()]
    kinds = {"input": ["setup", "hold"], "output": ["clock_to_output_late", "clock_to_output_early"]}
    tied = [words[1] for words in ports if words[2:] == ["tied"]]
    unread = [words[1] for words in ports if words[2:] == ["unread"]]
    for words in ports:
        direction, name = words[:2]
        if matches(name, NO_ARCS[options.mode]) or name in tied or name in unread:
            continue
        for kind in kinds.get(direction, []):
            if kind == "hold" and matches(name, NO_HOLD[options.mode]):
                continue
            if not any(key[1] == name and key[2] == kind for key in model):
                failed.append(f"{name}: no {kind} arc in the model")

    for name in tied + unread:
        if any(key[1] == name for key in model):
            failed.append(f"{name}: tied or unread in the block, but with an arc in the model")
    print(f"HANDOFF INFO {label}: {len(tied)} outputs driven by tie cells and {len(unread)} inputs that no cell"
          f" reads, without arcs: {' '.join(tied + unread)}")

    # FIGURES
    worst_gap = {}
    optimistic = pessimistic = (0.0, "")
    for key in sorted(set(block) & set(model)):
        clock, port, kind = key
        gap = model[key] - block[key]
        safe_gap = gap if WORSE_IF_LARGER[kind] else -gap
        optimistic = min(optimistic, (safe_gap, " ".join(key)))
        pessimistic = max(pessimistic, (safe_gap, " ".join(key)))
        if safe_gap > PESSIMISM_NS or -safe_gap > OPTIMISM_NS:
            failed.append(f"{clock} {port} {kind}: model {model[key]:.4f}, block {block[key]:.4f} ns")
            misses.append(f"{clock} {port} {kind} {model[key]:.4f} {block[key]:.4f}")
        if kind not in worst_gap or abs(gap) > abs(worst_gap[kind][0]):
            worst_gap[kind] = (gap, clock, port)

    # WORST OF EACH CLOCK
    with open(options.summary, "w") as summary:
        for clock in sorted({key[0] for key in block}):
            for kind, larger in WORSE_IF_LARGER.items():
                pick = max if larger else min
                in_block = [value for key, value in block.items() if key[0] == clock and key[2] == kind]
                in_model = [value for key, value in model.items() if key[0] == clock and key[2] == kind]
                if not in_block or not in_model:
                    continue
                worst_block, worst_model = pick(in_block), pick(in_model)
                summary.write(f"{options.mode} {options.corner} {clock} {kind} {worst_model:.4f} {worst_block:.4f}\n")
                print(f"HANDOFF INFO {label} {clock:5s} worst {kind:22s} model {worst_model:8.4f}"
                      f"  block {worst_block:8.4f}  difference {worst_model - worst_block:+.4f} ns")
    for kind, (gap, clock, port) in sorted(worst_gap.items()):
        print(f"HANDOFF INFO {label} largest {kind} difference {gap:+.4f} ns at {clock} {port}")
    print(f"HANDOFF INFO {label} most optimistic {-optimistic[0]:.4f} ns ({optimistic[1] or 'none'}),"
          f" most pessimistic {pessimistic[0]:.4f} ns ({pessimistic[1] or 'none'})")

    if options.misses:
        with open(options.misses, "w") as listing:
            listing.writelines(f"{line}\n" for line in misses)

    for message in failed[:20]:
        print(f"HANDOFF FAIL {label}: {message}")
    if failed:
        fail(f"{label}: {len(failed)} differences beyond {OPTIMISM_NS} ns optimistic or {PESSIMISM_NS} ns pessimistic,"
             f" or missing arcs")
    print(f"HANDOFF PASS {label}: {len(model)} figures of the model within {OPTIMISM_NS} ns optimistic and"
          f" {PESSIMISM_NS} ns pessimistic of the block's")


if __name__ == "__main__":
    main()
