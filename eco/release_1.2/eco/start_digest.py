import argparse
import hashlib
import re
import sys


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(" ".join(text).split())
            text = []


def sections(path):
    found = {"COMPONENTS": [], "NETS": []}
    current = None
    with open(path) as def_file:
        for line in def_file:
            head = line.split(maxsplit=1)[0] if line.strip() else ""
            if current is None and head in found:
                current = head
                continue
            if current is not None and line.startswith("END " + current):
                current = None
                continue
            if current is not None:
                found[current].append(line)
    return found


def digest(path):
    found = sections(path)
    cells = []
    for statement in statements(found["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            sys.exit(f"START unread component: {statement[:120]}")
        cells.append(" ".join(match.groups()))
    nets = [statement for statement in statements(found["NETS"]) if statement.startswith("- ")]
    if not cells or not nets:
        sys.exit(f"START {path}: no components or no nets")
    hash_value = hashlib.sha256()
    for line in sorted(cells) + sorted(nets):
        hash_value.update(line.encode() + b"\n")
    return len(cells), len(nets), hash_value.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--expect", help="file with the expected line")
arguments = parser.parse_args()

cells, nets, value = digest(arguments.def_file)
line = f"cells {cells} nets {nets} sha256 {value}"
print(f"START {arguments.def_file}: {line}")
if arguments.expect:
    expected = [text.strip() for text in open(arguments.expect) if text.strip() and not text.startswith("#")]
    if expected != [line]:
        print(f"START expected: {expected[0] if expected else 'nothing'}")
        sys.exit(f"START {arguments.def_file} is not the layout that the ECO was derived on; stopped")
    print("START matches")
