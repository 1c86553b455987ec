#!/usr/bin/env python3
"""Windows of the sign-off's sampled DRC that the rerouted nets of a metal-only change cross,
and which of them the given DRC draws checked. The sign-off's report counts the windows but does
not name them, so each draw's window is taken from the extent of the cell contacts in the
clipped layout that the draw leaves in its folder."""
import argparse
import glob
import re
import sys

import klayout.db as db

DIE_WINDOWS = (13, 16)                 # columns and rows of the die's DRC windows
CONTACT = (18, 0)                      # V0, inside cells, marks a window's extent


def crossed(def_path, nets, die):
    text = open(def_path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    body = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    cells = set()
    found = set()
    for block in body.split(";\n"):
        header = re.match(r"\s*- (\S+)", block)
        if not header or header.group(1) not in nets:
            continue
        found.add(header.group(1))
        for segment in re.finditer(r"(?:ROUTED|NEW) M\d+ \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?", block):
            x0, y0 = int(segment.group(1)), int(segment.group(2))
            x1 = x0 if segment.group(3) in (None, "*") else int(segment.group(3))
            y1 = y0 if segment.group(4) in (None, "*") else int(segment.group(4))
            for x, y in ((x0, y0), (x1, y1), ((x0 + x1) // 2, (y0 + y1) // 2)):
                cells.add(window_of(x / units, y / units, die))
            # long segments: every window along them
            steps = max(abs(x1 - x0), abs(y1 - y0)) // (2 * units) + 1
            for step in range(steps + 1):
                x = x0 + (x1 - x0) * step / steps
                y = y0 + (y1 - y0) * step / steps
                cells.add(window_of(x / units, y / units, die))
    missing = set(nets) - found
    if missing:
        sys.exit(f"drc_windows: cannot check: no net {sorted(missing)[0]} in {def_path}")
    return cells


def window_of(x, y, die):
    columns, rows = DIE_WINDOWS
    return (min(int(x / (die[0] / columns)), columns - 1), min(int(y / (die[1] / rows)), rows - 1))


def checked(folder, die):
    windows = set()
    files = glob.glob(f"{folder}/drc/window*.gds")
    if not files:
        sys.exit(f"drc_windows: cannot check: no window files in {folder}/drc")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = next((i for i in layout.layer_indexes()
                      if (layout.get_info(i).layer, layout.get_info(i).datatype) == CONTACT), None)
        if index is None:
            sys.exit(f"drc_windows: cannot check: {path} holds no contact layer")
        box = db.Region(layout.top_cell().begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        windows.add(window_of((box.left + box.right) / 2, (box.bottom + box.top) / 2, die))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="the change's routed DEF")
    parser.add_argument("connections", help="resolved connections of the change")
    parser.add_argument("draws", nargs="+", help="output folders of sign-off runs with drc")
    arguments = parser.parse_args()

    text = open(arguments.def_path).read()
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = (int(area.group(1)) / units, int(area.group(2)) / units)
    # Every net of the connections, and the tie net of each group whose spares the change used.
    nets = set()
    for line in open(arguments.connections).read().splitlines()[1:]:
        instance, _, net = line.split(",")
        nets.add(net)
        group = re.match(r"spare_g(\d{3})_", instance)
        if group:
            nets.add(f"spare_g{group.group(1)}_low")
    need = crossed(arguments.def_path, nets, die)
    seen = set()
    for folder in arguments.draws:
        got = checked(folder, die)
        print(f"drc_windows: {folder}: {len(got)} windows, {len(got & need)} of them crossed by the change")
        seen |= got
    left = sorted(need - seen)
    print(f"drc_windows: the change's nets cross {len(need)} of {DIE_WINDOWS[0] * DIE_WINDOWS[1]} windows; "
          f"{len(need & seen)} checked, {len(left)} not: " + " ".join(f"{x},{y}" for x, y in left))
    sys.exit(0 if not left else 1)


if __name__ == "__main__":
    main()
