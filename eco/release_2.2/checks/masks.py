#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

METAL_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1",
               "TopMetal1", "TopVia2", "TopMetal2"]
# TopVia2 and TopMetal2 belong to the chip, so the block must leave them as they are too.
FROZEN_METALS = {"TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
UPPER = {"Via4", "Metal5"}


def fail(message):
    print(f"MASKS FAIL {message}")
    sys.exit(1)


def kit_layer_names(properties):
    """Kit layer name by layer and datatype, from the layer properties of the kit's KLayout technology."""
    names = {}
    text = open(properties).read()
    for entry in re.findall(r"<properties>(.*?)</properties>", text, flags=re.S):
        name = re.search(r"<name>([^<]*)</name>", entry)
        source = re.search(r"<source>([^<]*)</source>", entry)
        if name is None or source is None:
            continue
        pair = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source.group(1))
        if pair is None:
            if source.group(1).strip() in ("*/*@*", ""):
                continue
            fail(f"{properties}: layer source {source.group(1)!r} of {name.group(1)} not understood")
        names[(int(pair.group(1)), int(pair.group(2)))] = name.group(1).strip()
    if not names:
        fail(f"no layer found in {properties}")
    return names


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of release 2.1")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--freeze-upper", action="store_true", help="Via4 and Metal5 must be equal too")
    parser.add_argument("--table", help="layer table written here")
    parser.add_argument("--masks", help="list of changed and frozen masks written here")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    properties = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(properties):
        fail(f"cannot read the kit's layer properties {properties}")
    names = kit_layer_names(properties)
    base, base_top = read_gds(arguments.base)
    eco, eco_top = read_gds(arguments.eco)
    if base_top.name != eco_top.name:
        fail(f"top cells differ: {base_top.name} and {eco_top.name}")
    if base.dbu != eco.dbu:
        fail(f"database units differ: {base.dbu} and {eco.dbu}")
    print(f"MASKS {arguments.base} against {arguments.eco}: top cell {base_top.name}, "
          f"{base.cells()} and {eco.cells()} cells")

    # LAYERS
    pairs = sorted({(info.layer, info.datatype) for layout in (base, eco)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    if not pairs:
        fail("no layer in either GDS")

    def shapes(layout, top, pair, store):
        index = layout.find_layer(*pair)
        if index is None:
            return db.Region(), 0
        region = db.Region(top.begin_shapes_rec(index), store)
        texts = db.Texts(top.begin_shapes_rec(index))
        return region, texts.count()

    # Both layouts share the cell hierarchy of the release, so the regions are kept hierarchical and the
    # exclusive-or is worked cell by cell rather than over the flat chip.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for pair in pairs:
        layer_name = names.get(pair, "")
        mask = layer_name.split(".")[0] if layer_name else f"unnamed {pair[0]}/{pair[1]}"
        old, old_texts = shapes(base, base_top, pair, store)
        new, new_texts = shapes(eco, eco_top, pair, store)
        difference = old ^ new
        area = difference.area() * base.dbu * base.dbu
        polygons = difference.count()
        old_count = old.count()
        new_count = new.count()
        changed = polygons > 0 or old_count != new_count or old_texts != new_texts
        rows.append((pair, layer_name or "-", mask, old_count + old_texts, new_count + new_texts, area, polygons,
                     changed))

    # TABLE
    lines = [f"{'layer':<8} {'kit name':<20} {'mask':<12} {'shapes 2.1':>11} {'shapes 2.2':>11} "
             f"{'XOR um2':>11} {'XOR polygons':>12}  result"]
    for pair, layer_name, mask, old_count, new_count, area, polygons, changed in rows:
        lines.append(f"{pair[0]}/{pair[1]:<{7 - len(str(pair[0]))}} {layer_name:<20} {mask:<12} {old_count:>11} "
                     f"{new_count:>11} {area:>11.3f} {polygons:>12}  {'changed' if changed else 'equal'}")
    for line in lines:
        print(f"MASKS {line}")
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("\n".join(lines) + "\n")

    # MASKS
    masks = []
    for row in rows:
        if row[2] not in masks:
            masks.append(row[2])
    changed = [mask for mask in masks if any(row[7] for row in rows if row[2] == mask)]
    equal = [mask for mask in masks if mask not in changed]
    required = {mask for mask in masks if mask not in METAL_STACK} | FROZEN_METALS
    if arguments.freeze_upper:
        required |= UPPER
    upper = ", ".join(f"{mask} {'changed' if mask in changed else 'equal'}" for mask in ("Via4", "Metal5"))
    print(f"MASKS changed masks: {', '.join(changed) if changed else 'none'}")
    print(f"MASKS {upper}")
    if arguments.masks:
        with open(arguments.masks, "w") as listing:
            listing.write(f"# Generated by checks/masks.py from {os.path.basename(arguments.base)} (release 2.1) and "
                          f"{os.path.basename(arguments.eco)}; do not edit.\n")
            listing.write("# Status: changed, frozen (equal, and required to be), or equal.\n")
            listing.write("# mask        status   layers\n")
            for mask in masks:
                layers = " ".join(f"{row[0][0]}/{row[0][1]}" for row in rows if row[2] == mask)
                status = "changed" if mask in changed else "frozen" if mask in required else "equal"
                listing.write(f"{mask:<13} {status:<8} {layers}\n")

    # VERDICT
    broken = [mask for mask in changed if mask in required]
    if broken:
        fail(f"frozen masks changed: {', '.join(broken)}")
    frozen = [mask for mask in equal if mask in required]
    print(f"MASKS PASS {len(changed)} masks changed, {len(frozen)} frozen masks equal"
          f"{' with Via4 and Metal5' if arguments.freeze_upper else ''}")


if __name__ == "__main__":
    main()
