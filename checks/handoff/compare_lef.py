#!/usr/bin/env python3
import sys

# The check's name, the first word of every line: HANDOFF, or the name given by --check NAME.
CHECK = "HANDOFF"


def fail(message):
    print(f"{CHECK} FAIL {message}")
    sys.exit(1)


def sections(path, antenna=False):
    """Lines of the abstract without comments, grouped by the header, each pin and the obstructions.
    Antenna figures belong to the wiring inside, not to the footprint, so they are kept apart."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    grouped = {}
    name = "header"
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0].startswith("ANTENNA") != antenna and words[0] not in ("PIN", "END"):
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = f"pin {words[1]}"
        elif words[0] == "OBS":
            name = "obstructions"
        elif words[0] == "END" and len(words) == 2 and words[1] == "abelia_gdc":
            name = "end"
        if name in grouped and words[0] in ("PIN", "OBS"):
            fail(f"{path}: {name} appears twice")
        grouped.setdefault(name, []).append(" ".join(words))
    if "end" not in grouped or not any(key.startswith("pin ") for key in grouped):
        fail(f"{path}: no macro abelia_gdc with pins")
    return grouped


def first_difference(old, new):
    for number, (old_line, new_line) in enumerate(zip(old, new), 1):
        if old_line != new_line:
            return f"line {number}: '{old_line}' became '{new_line}'"
    return f"{len(old)} lines became {len(new)}"


def main():
    global CHECK
    arguments = sys.argv[1:]
    if len(arguments) == 4 and arguments[0] == "--check":
        CHECK = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 2:
        fail("usage: compare_lef.py [--check NAME] RELEASED_LEF NEW_LEF")
    released, new = arguments
    old_sections = sections(released)
    new_sections = sections(new)
    pins = sum(key.startswith("pin ") for key in old_sections)

    differences = []
    for name in sorted(set(old_sections) - set(new_sections)):
        differences.append(f"{name} is gone")
    for name in sorted(set(new_sections) - set(old_sections)):
        differences.append(f"{name} is new")
    for name in sorted(set(old_sections) & set(new_sections)):
        if old_sections[name] != new_sections[name]:
            differences.append(f"{name}, {first_difference(old_sections[name], new_sections[name])}")
    if list(old_sections) != list(new_sections) and not differences:
        differences.append("the sections are in another order")

    old_antenna = sections(released, antenna=True)
    new_antenna = sections(new, antenna=True)
    moved = sum(old_antenna.get(name) != lines for name, lines in new_antenna.items() if name.startswith("pin "))
    print(f"{CHECK} antenna figures of {moved} of {pins} pins differ from {released} (not part of the footprint)")

    for difference in differences[:20]:
        print(f"{CHECK} FAIL lef: {difference}")
    if differences:
        fail(f"lef {new} differs from {released}, sections changed: {len(differences)}")
    print(f"{CHECK} PASS lef {new} equals {released}: {pins} pins, obstructions and size, antenna figures aside")


if __name__ == "__main__":
    main()
