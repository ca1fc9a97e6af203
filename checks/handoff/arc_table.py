#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

MODES = ["func", "shift"]
CORNERS = ["slow", "fast", "typical"]
KINDS = ["setup", "hold", "clock_to_output_late", "clock_to_output_early"]
KIND_LABELS = {"setup": "setup", "hold": "hold", "clock_to_output_late": "clock to output, late",
               "clock_to_output_early": "clock to output, early"}

# Larger is worse for every figure but the early clock-to-output.
WORSE_IF_LARGER = {"setup": True, "hold": True, "clock_to_output_late": True, "clock_to_output_early": False}

# Sign of a change of clock latency, data delay and setup or hold time in each kind of figure
LATENCY_SIGN = {"setup": -1, "hold": 1, "clock_to_output_late": 1, "clock_to_output_early": 1}
DATA_SIGN = {"setup": 1, "hold": -1, "clock_to_output_late": 1, "clock_to_output_early": 1}


def fail(message):
    print(f"ARCS FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as file:
            return file.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: unparsed figure {text!r}")


def add(figures, key, value, path, line_number):
    if key in figures:
        fail(f"{path}:{line_number}: arc {' '.join(key)} given twice")
    figures[key] = value


def read_reference(path, modes, corners):
    """Figures of the reference release by (mode, corner), each a dict of (clock, port, kind) to ns."""
    figures = {(mode, corner): {} for mode in modes for corner in corners}
    for line_number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 6 or words[4] not in KINDS:
            fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
        mode, corner, clock, port, kind, value = words
        if (mode, corner) not in figures:
            fail(f"{path}:{line_number}: mode and corner {mode} {corner} not compared")
        add(figures[(mode, corner)], (clock, port, kind), number(path, line_number, value), path, line_number)
    for (mode, corner), arcs in figures.items():
        if not arcs:
            fail(f"{path} holds no arc of {mode} {corner}")
    return figures


def read_model(path):
    figures = {}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in KINDS:
            fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
        add(figures, tuple(words[:3]), number(path, line_number, words[3]), path, line_number)
    if not figures:
        fail(f"{path} holds no arc")
    return figures


def read_paths(path):
    """Worst paths of arc_paths.tcl by (mode, corner), each a dict of (clock, port, kind) to figure,
    register, latency, data and check."""
    paths = defaultdict(dict)
    for line_number, line in enumerate(read_lines(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 10 or words[4] not in KINDS:
            fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
        values = [number(path, line_number, text) for text in (words[5], words[7], words[8], words[9])]
        add(paths[(words[0], words[1])], tuple(words[2:5]), (values[0], words[6], *values[1:]), path, line_number)
    if not paths:
        fail(f"{path} holds no path")
    return paths


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def worst(values, kind):
    return max(values) if WORSE_IF_LARGER[kind] else min(values)


def span(values, digits=3):
    low, high = min(values), max(values)
    if abs(high - low) < 0.5 * 10 ** -digits:
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def signed_span(values):
    low, high = min(values), max(values)
    if abs(high - low) < 0.0005:
        return f"{low:+.3f}"
    return f"{low:+.3f} to {high:+.3f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def register_name(pin):
    """A register pin without the cell kind that synthesis appends to the register's name."""
    return re.sub(r"\$_[A-Za-z0-9_]+?_(?=/|$)", "", pin)


def registers(pins):
    """One register by name, several by their common hierarchy and count."""
    names = sorted({register_name(pin) for pin in pins})
    if len(names) == 1:
        return names[0]
    parts = [name.split("/")[0].split(".") for name in names]
    common = []
    for level in zip(*parts):
        if len(set(level)) != 1:
            break
        common.append(level[0])
    return f"{len(names)} registers in {'.'.join(common) if common else 'several units'}"


def same_registers(pairs):
    same = sum(1 for old, new in pairs if old == new)
    if same == len(pairs):
        return "same"
    if not same:
        return "other"
    return f"{same} of {len(pairs)} same"


def main_part(latency_parts, data_parts):
    """Which part carries the move: one that is at least twice the other, else both."""
    latency, data = sum(abs(value) for value in latency_parts), sum(abs(value) for value in data_parts)
    if latency >= 2 * data:
        return "clock"
    if data >= 2 * latency:
        return "data"
    return "both"


def compare_ports(old, new, mode, corner, old_name, new_name):
    old_ports = {port for _, port, _ in old}
    new_ports = {port for _, port, _ in new}
    problems = [f"{mode} {corner}: port {port} has arcs in {old_name} only" for port in sorted(old_ports - new_ports)]
    problems += [f"{mode} {corner}: port {port} has arcs in {new_name} only" for port in sorted(new_ports - old_ports)]
    if not problems:
        problems += [f"{mode} {corner}: arc {' '.join(key)} in {old_name} only" for key in sorted(set(old) - set(new))]
        problems += [f"{mode} {corner}: arc {' '.join(key)} in {new_name} only" for key in sorted(set(new) - set(old))]
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="arcs of the earlier release, one 'mode corner clock port kind ns' a line")
    parser.add_argument("--checks", required=True, help="folder of the new release's model_MODE_CORNER.txt")
    parser.add_argument("--old-paths", help="worst paths of the earlier release (arc_paths.tcl), mode and corner first on each line")
    parser.add_argument("--new-paths", help="worst paths of the new release, as --old-paths")
    parser.add_argument("--block-tolerance", type=float, default=0.001,
                        help="ns by which a traced figure of the new release may differ from the block's own")
    parser.add_argument("--old-name", required=True, help="name of the earlier release in the tables and messages")
    parser.add_argument("--new-name", required=True, help="name of the new release")
    parser.add_argument("--threshold", type=float, default=0.100, help="move in ns from which an arc is listed")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--table", required=True, help="RST file for the tables")
    parser.add_argument("--moved", required=True, help="text file for the arcs that moved, one a line")
    options = parser.parse_args()
    if bool(options.old_paths) != bool(options.new_paths):
        fail("--old-paths and --new-paths go together")

    reference = read_reference(options.reference, options.modes, options.corners)
    old_name, new_name = options.old_name, options.new_name
    current = {}
    problems = []
    for mode in options.modes:
        for corner in options.corners:
            current[(mode, corner)] = read_model(os.path.join(options.checks, f"model_{mode}_{corner}.txt"))
            problems += compare_ports(reference[(mode, corner)], current[(mode, corner)], mode, corner,
                                      old_name, new_name)
    if problems:
        for problem in problems:
            print(f"ARCS FAIL {problem}")
        fail(f"ports or arcs in one release only: {len(problems)}")

    # FIGURES BY CLOCK AND KIND
    text = []
    moved = []
    for mode in options.modes:
        for corner in options.corners:
            old, new = reference[(mode, corner)], current[(mode, corner)]
            groups = defaultdict(list)
            for key in old:
                clock, port, kind = key
                groups[(clock, kind)].append(key)
                move = new[key] - old[key]
                if abs(move) > options.threshold:
                    moved.append((mode, corner, key, old[key], new[key], move))
            rows = []
            for clock, kind in sorted(groups, key=lambda item: (item[0], KINDS.index(item[1]))):
                keys = groups[(clock, kind)]
                old_values = [old[key] for key in keys]
                new_values = [new[key] for key in keys]
                count = sum(1 for key in keys if abs(new[key] - old[key]) > options.threshold)
                rows.append([clock, KIND_LABELS[kind], str(len(keys)),
                             f"{worst(old_values, kind):.3f}", f"{worst(new_values, kind):.3f}",
                             span(old_values), span(new_values), str(count)])
            title = f"Mode {mode}, {corner} corner"
            text += [title, "-" * len(title), ""]
            text += rst_table(["Clock", "Kind", "Arcs", f"Worst {old_name}", f"Worst {new_name}",
                               f"Range {old_name}", f"Range {new_name}",
                               f"Moved > {options.threshold * 1000:.0f} ps"], rows)
            text.append("")

    # TRACED MOVES
    # The traced paths of the new release must give the block's own figures (block_MODE_CORNER.txt of the
    # read-back check), so that each trace explains the figure that the model was checked against.
    traced = {}
    if options.old_paths:
        old_paths, new_paths = read_paths(options.old_paths), read_paths(options.new_paths)
        for mode in options.modes:
            for corner in options.corners:
                name = os.path.join(options.checks, f"block_{mode}_{corner}.txt")
                for key, figure in read_model(name).items():
                    if key not in new_paths[(mode, corner)]:
                        fail(f"{options.new_paths} has no path of {mode} {corner} {' '.join(key)}")
                    if abs(new_paths[(mode, corner)][key][0] - figure) > options.block_tolerance:
                        fail(f"{mode} {corner} {' '.join(key)}: traced figure {new_paths[(mode, corner)][key][0]:.4f}"
                             f" is not the block's {figure:.4f} ({name})")
        for mode, corner, key, *_ in moved:
            for name, paths in ((options.old_paths, old_paths), (options.new_paths, new_paths)):
                if key not in paths[(mode, corner)]:
                    fail(f"{name} has no path of moved arc {mode} {corner} {' '.join(key)}")
            traced[(mode, corner, key)] = (old_paths[(mode, corner)][key], new_paths[(mode, corner)][key])

    lines = []
    grouped = defaultdict(list)
    for mode, corner, key, old_value, new_value, move in moved:
        clock, port, kind = key
        line = f"{mode} {corner} {clock} {port} {kind} {old_value:.4f} {new_value:.4f} {move:+.4f}"
        entry = [old_value, new_value, move]
        if (mode, corner, key) in traced:
            (old_figure, old_register, old_latency, old_data, old_check), \
                (new_figure, new_register, new_latency, new_data, new_check) = traced[(mode, corner, key)]
            latency_part = LATENCY_SIGN[kind] * (new_latency - old_latency)
            data_part = DATA_SIGN[kind] * (new_data - old_data) + (new_check - old_check)
            line += (f" latency {latency_part:+.4f} data {data_part:+.4f} traced {new_figure - old_figure:+.4f}"
                     f" register {old_register} {new_register}")
            entry += [latency_part, data_part, new_register, (old_register, new_register)]
        grouped[(mode, corner)].append((clock, KINDS.index(kind), bus(port), entry))
        lines.append(line)
    with open(options.moved, "w") as file:
        file.write("".join(line + "\n" for line in lines))

    limit = f"{options.threshold * 1000:.0f} ps"
    if not moved:
        text += [f"No arc moved by more than {limit}.", ""]
    for mode in options.modes:
        for corner in options.corners:
            if not grouped[(mode, corner)]:
                continue
            title = f"Arcs moved by more than {limit}, mode {mode}, {corner} corner"
            text += [title, "-" * len(title), ""]
            header = ["Clock", "Port", "Kind", "Arcs", old_name, new_name, "Move"]
            if traced:
                header += ["Clock latency", "Data path", "Mainly", f"Register in {new_name}", f"Against {old_name}"]
            groups = defaultdict(list)
            for clock, kind_index, port, entry in grouped[(mode, corner)]:
                groups[(clock, kind_index, port)].append(entry)
            rows = []
            for (clock, kind_index, port), entries in sorted(groups.items()):
                columns = list(zip(*entries))
                row = [clock, port, KIND_LABELS[KINDS[kind_index]], str(len(entries)), span(columns[0]),
                       span(columns[1]), signed_span(columns[2])]
                if traced:
                    row += [signed_span(columns[3]), signed_span(columns[4]), main_part(columns[3], columns[4]),
                            registers(columns[5]), same_registers(columns[6])]
                rows.append(row)
            text += rst_table(header, rows)
            text.append("")
    if traced:
        text += [f"Figures and moves in ns, a larger setup, hold or clock-to-output positive. Clock latency and",
                 f"data path are the parts of the move from the clock latency at the register and from the data",
                 f"path with the register's setup or hold time, on the worst path of the arc in each release.",
                 f"Mainly names the part that is at least twice the other. The last column tells whether the",
                 f"worst path of {old_name} ended or started at the same register.", ""]
    with open(options.table, "w") as file:
        file.write("\n".join(text))

    summary = f"ARCS PASS {sum(len(arcs) for arcs in reference.values())} arcs compared, {len(moved)} moved by more than" \
              f" {options.threshold * 1000:.0f} ps, table in {options.table}"
    if options.old_paths:
        summary += f", {len(traced)} traced"
    print(summary)


if __name__ == "__main__":
    main()
