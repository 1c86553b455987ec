#!/usr/bin/env python3
"""Masks of a layout that differ from another's: the two GDS files are compared layer by layer,
each layer flattened and the two regions XORed."""
import argparse
import re
import sys

import klayout.db as db


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="GDS of the released layout")
    parser.add_argument("after", help="GDS of the changed layout")
    parser.add_argument("--lyp", required=True, help="the kit's KLayout layer properties, for the layer names")
    parser.add_argument("--out", required=True, help="list of the masks that differ")
    arguments = parser.parse_args()

    names = {}
    text = open(arguments.lyp).read()
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)\s*</name>\s*"
                                            r"<source>(\d+)/(\d+)@\d+</source>", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"mask_diff: cannot check: no layer names in {arguments.lyp}")

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask_diff: cannot check: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    before, after = layouts
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        sys.exit(f"mask_diff: cannot check: top cells {tops[0].name} and {tops[1].name}")

    keys = sorted(set(layers_of(before)) | set(layers_of(after)))
    for key in keys:
        names.setdefault(key, f"{key[0]}/{key[1]}")

    # Each layer is flattened in a deep store, so that equal cells cancel without being expanded.
    store = db.DeepShapeStore()
    changed = []
    lines = []
    for key in keys:
        regions = []
        for layout, top in zip(layouts, tops):
            index = layers_of(layout).get(key)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        lines.append(f"{names[key]:<16} {key[0]:>4}/{key[1]:<3} {'differs' if not difference.is_empty() else 'same':<8} "
                     f"{area:10.3f} um2")
        if not difference.is_empty():
            changed.append(names[key])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"mask_diff: {line}" for line in lines))
    print(f"mask_diff: {len(changed)} of {len(keys)} layers differ: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
