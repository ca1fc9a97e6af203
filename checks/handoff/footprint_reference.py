#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release name, such as 3.0")
    parser.add_argument("--run", required=True, help="run that wrote the abstract")
    parser.add_argument("--commit", required=True, help="release commit")
    parser.add_argument("--compare", choices=("order", "pins"), default="pins",
                        help="mode of checks/handoff/compare_lef.py that the next release is held to")
    parser.add_argument("abstract", help="the release's hand-off abstract")
    parser.add_argument("reference", help="footprint reference to write")
    options = parser.parse_args()

    try:
        lines = open(options.abstract).read().splitlines()
    except OSError as error:
        print(f"FOOTPRINT FAIL cannot read {options.abstract}: {error}")
        sys.exit(1)

    # The writer's comment lines name the tool and its build, which the reference leaves out.
    body = [line for line in lines if not line.startswith("#")]
    if not any(line.startswith("MACRO abelia_gdc") for line in body) or body[-1].strip() != "END LIBRARY":
        print(f"FOOTPRINT FAIL {options.abstract} holds no whole abstract of abelia_gdc")
        sys.exit(1)

    held = {
        "pins": "layers, edges, order, shapes and outline",
        "order": "layers, edges and order along each edge, on an outline of its own",
    }[options.compare]
    header = [
        f"# GENERATED FILE: release {options.release}'s abstract, copied by make footprint-reference",
        f"# (checks/handoff/footprint_reference.py) from the hand-off views of run {options.run} on release",
        f"# commit {options.commit}, with the writer's own comment lines left out. The footprint reference of the",
        f"# next release: checks/handoff/compare_lef.py --{options.compare} holds a new abstract to its pin names, directions,",
        f"# {held}. Not to be edited by hand.",
    ]
    with open(options.reference, "w") as out:
        out.write("\n".join(header + body) + "\n")
    print(f"FOOTPRINT PASS {options.reference} written from {options.abstract}: {len(body)} lines")


if __name__ == "__main__":
    main()
