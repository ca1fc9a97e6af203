#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

STATEMENT = re.compile(r"\s*-\s+(\S+)(.*)$", re.S)
CLOCK_PINS = {"CLK", "GCLK", "A_CLK", "B_CLK"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class DefError(Exception):
    pass


def fail(message):
    print(f"CLOCK_WIRES FAIL {message}")
    sys.exit(1)


def routes(text, where):
    """The wires and vias of one routed net as a multiset of elements, each with its points written out
    in full, so that the order in which the router wrote them does not matter."""
    elements = collections.Counter()
    for element in re.split(r"\s+NEW\s+", text.strip()):
        words = element.split(None, 1)
        if len(words) < 2:
            raise DefError(f"{where}: empty route element {element!r}")
        layer, rest = words
        points = []
        previous = None
        for match in POINT.finditer(rest):
            x, y, extension = match.groups()
            if previous is None and "*" in (x, y):
                raise DefError(f"{where}: first point of {element!r} repeats nothing")
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            previous = (x, y)
            points.append((x, y, extension) if extension else (x, y))
        tail = POINT.sub(" P ", rest)
        if not points:
            raise DefError(f"{where}: route element {element!r} has no point")
        elements[(layer, tuple(points), " ".join(tail.split()))] += 1
    return elements


def read_nets(path):
    """Clock nets of a DEF by name: pins and routed elements. Every net of the NETS section is read so
    that the count in its header can be checked."""
    if not os.path.isfile(path):
        raise DefError(f"cannot read {path}")
    units = None
    declared = None
    clock = {}
    unmarked = []
    count = 0
    inside = False
    statement = []
    for number, line in enumerate(open(path), 1):
        if not inside:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"NETS\s+(\d+)\s*;", line)
            if match:
                declared = int(match.group(1))
                inside = True
            continue
        if line.startswith("END NETS"):
            if statement:
                raise DefError(f"{path}:{number}: net statement without its closing ';'")
            break
        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(statement)
        statement = []
        match = STATEMENT.match(text)
        if match is None:
            raise DefError(f"{path}:{number}: not a net statement: {text.strip()[:80]!r}")
        count += 1
        name, body = match.groups()
        body = body.rstrip().rstrip(";")
        parts = re.split(r"\s\+\s*", " " + body)
        pins = parts[0]
        options = {}
        wiring = collections.Counter()
        for part in parts[1:]:
            words = part.split(None, 1)
            if not words:
                raise DefError(f"{path}:{number}: empty option in net {name}")
            keyword = words[0]
            value = words[1] if len(words) > 1 else ""
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wiring += routes(value, f"{path}:{number} net {name}")
                options.setdefault("wiring", []).append(keyword)
            else:
                options[keyword] = value.strip()
        connections = sorted(tuple(pin.split()) for pin in re.findall(r"\(([^()]*)\)", pins))
        if options.get("USE") != "CLOCK" and any(pin[-1] in CLOCK_PINS for pin in connections):
            unmarked.append(name)
        if options.get("USE") == "CLOCK":
            clock[name] = {"pins": connections, "rule": options.get("NONDEFAULTRULE", "-"),
                           "wiring": wiring, "kind": tuple(options.get("wiring", []))}
    else:
        raise DefError(f"{path}: no complete NETS section")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if count != declared:
        raise DefError(f"{path}: NETS declares {declared} nets, {count} read")
    return units, count, clock, unmarked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="routed DEF of release 2.1")
    parser.add_argument("eco", help="routed DEF of the ECO")
    parser.add_argument("--report", help="list of differing nets written here")
    arguments = parser.parse_args()
    try:
        base_units, base_count, base, base_unmarked = read_nets(arguments.base)
        eco_units, eco_count, eco, eco_unmarked = read_nets(arguments.eco)
    except DefError as error:
        fail(str(error))
    if base_units != eco_units:
        fail(f"DEF units differ: {base_units} and {eco_units}")
    if not base:
        fail(f"{arguments.base} holds no net with USE CLOCK")
    print(f"CLOCK_WIRES {arguments.base}: {len(base)} clock nets of {base_count}")
    print(f"CLOCK_WIRES {arguments.eco}: {len(eco)} clock nets of {eco_count}")

    # NETS
    # A net on a clock pin without USE CLOCK would escape the comparison, so each is a finding.
    findings = []
    for label, unmarked in (("release 2.1", base_unmarked), ("the ECO", eco_unmarked)):
        for name in unmarked:
            findings.append(f"{name}: net of {label} on a clock pin without USE CLOCK")
    for name in sorted(set(base) - set(eco)):
        findings.append(f"{name}: clock net of release 2.1 is no clock net in the ECO")
    for name in sorted(set(eco) - set(base)):
        findings.append(f"{name}: clock net of the ECO is no clock net in release 2.1")

    # WIRES
    same = 0
    for name in sorted(set(base) & set(eco)):
        old, new = base[name], eco[name]
        if old["pins"] != new["pins"]:
            lost = sorted(set(old["pins"]) - set(new["pins"]))
            gained = sorted(set(new["pins"]) - set(old["pins"]))
            findings.append(f"{name}: pins differ, lost {' '.join('/'.join(pin) for pin in lost) or 'none'}, "
                            f"gained {' '.join('/'.join(pin) for pin in gained) or 'none'}")
        if old["rule"] != new["rule"]:
            findings.append(f"{name}: rule {old['rule']} became {new['rule']}")
        if old["wiring"] != new["wiring"] or old["kind"] != new["kind"]:
            lost = old["wiring"] - new["wiring"]
            gained = new["wiring"] - old["wiring"]
            example = next(iter(lost or gained))
            findings.append(f"{name}: {sum(lost.values())} wire or via elements lost, {sum(gained.values())} "
                            f"gained, e.g. {example[0]} {' '.join('( ' + ' '.join(point) + ' )' for point in example[1])}")
        if old == new:
            same += 1

    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("".join(f"{line}\n" for line in findings))
    for line in findings[:20]:
        print(f"CLOCK_WIRES {line}")
    print(f"CLOCK_WIRES {same} of {len(base)} clock nets of release 2.1 keep their pins, rule and wires")

    # VERDICT
    if findings:
        fail(f"{len(findings)} differences on clock nets")
    print(f"CLOCK_WIRES PASS {len(base)} clock nets, every wire and via as in release 2.1")


if __name__ == "__main__":
    main()
