#!/usr/bin/env python3
import argparse
import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "tri0", "tri1",
            "wand", "wor"}
TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},.;:#=])
  | (?P<other>\S)
)""", re.VERBOSE)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"MACROS FAIL {message}")
    sys.exit(1)


def read_list(path):
    """Instance and master of each line of the macro list, in its order."""
    macros = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 2:
                raise ValueError(f"{path}:{number}: no master for {words[0]}")
            if words[0] in macros:
                raise ValueError(f"{path}:{number}: {words[0]} listed twice")
            macros[words[0]] = words[1]
    if not macros:
        raise ValueError(f"{path} lists no macro")
    return macros


def read_lef_classes(paths):
    """CLASS of every MACRO in the LEF files."""
    classes = {}
    for path in paths:
        macro = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    classes.setdefault(macro, "")
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    classes[macro] = words[1].rstrip(";")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        if match.group("other"):
            raise NetlistError(f"character {match.group('other')!r} not understood")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            yield "name", value[1:]
        else:
            yield kind, value


def read_instances(path, top):
    """Cell and name of every instance of the top module of a flat structural netlist."""
    modules = {}
    module = None
    statement = []
    for kind, value in tokens(open(path).read()):
        if module is None:
            if statement == [] and value == "module":
                statement = [value]
            elif statement:
                statement.append(value)
                if value == ";":
                    module = statement[1]
                    if module in modules:
                        raise NetlistError(f"module {module} defined twice")
                    modules[module] = []
                    statement = []
            else:
                raise NetlistError(f"{value!r} outside a module")
            continue
        if not statement and value == "endmodule":
            module = None
            continue
        statement.append((kind, value))
        if value != ";":
            continue
        first_kind, first = statement[0]
        if first_kind != "name":
            raise NetlistError(f"statement in {module} starts with {first!r}")
        if first not in KEYWORDS:
            if len(statement) < 4 or statement[1][0] != "name" or statement[2][1] != "(":
                words = " ".join(value for _, value in statement[:4])
                raise NetlistError(f"instance in {module} not understood: {words} ...")
            modules[module].append((first, statement[1][1]))
        statement = []
    if module is not None or statement:
        raise NetlistError("the netlist ends inside a module")
    if top not in modules:
        raise NetlistError(f"no module {top}")
    for cell, name in modules[top]:
        if cell in modules:
            raise NetlistError(f"{name} is an instance of module {cell}, and a flat netlist is needed")
    return modules[top]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, help="the plan's macros, one instance and master a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--top", default="abelia_gdc")
    parser.add_argument("netlist", help="routed netlist, flat")
    arguments = parser.parse_args()

    try:
        planned = read_list(arguments.list)
    except (OSError, ValueError) as error:
        fail(f"list not read: {error}")
    try:
        classes = read_lef_classes(arguments.lef)
    except OSError as error:
        fail(f"LEF not read: {error}")
    try:
        instances = read_instances(arguments.netlist, arguments.top)
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        fail(f"{arguments.netlist} not read: {error}")
    if not instances:
        fail(f"{arguments.netlist} holds no instance in {arguments.top}")

    # MACRO INSTANCES
    # A macro is an instance whose LEF class is BLOCK. A cell in no LEF could be a macro, so it fails.
    unknown = sorted({cell for cell, _ in instances if cell not in classes})
    if unknown:
        fail(f"{len(unknown)} cells of the netlist are in no LEF read: {' '.join(unknown[:5])}")
    found = {}
    for cell, name in instances:
        if classes[cell] == "BLOCK":
            if name in found:
                fail(f"{name} is instantiated twice")
            found[name] = cell
    print(f"MACROS {len(instances)} instances in {arguments.netlist}, {len(found)} of them macros")

    # AGAINST THE LIST
    misses = []
    for name, master in planned.items():
        if name not in found:
            misses.append(f"{name} ({master}) is missing")
            print(f"MACROS {name:<28} {master:<36} missing")
        elif found[name] != master:
            misses.append(f"{name} is a {found[name]}, not a {master}")
            print(f"MACROS {name:<28} {found[name]:<36} wrong master, {master} listed")
        else:
            print(f"MACROS {name:<28} {master:<36} as listed")
    for name, cell in sorted(found.items()):
        if name not in planned:
            misses.append(f"{name} ({cell}) is not listed")
            print(f"MACROS {name:<28} {cell:<36} not listed")

    if misses:
        print(f"MACROS FAIL {len(misses)} misses against {arguments.list}: {'; '.join(misses)}")
        return 1
    print(f"MACROS PASS {len(found)} macros as in {arguments.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
