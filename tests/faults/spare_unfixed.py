#!/usr/bin/env python3
import os
import re
import sys

EAST_UM = 0.054                        # one placement site


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_unfixed.py FINAL.def")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # DATABASE UNITS
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        sys.exit(f"{path} has no UNITS DISTANCE MICRONS")

    # FIRST SPARE FLOP
    start = next((number for number, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        sys.exit(f"{path} has no COMPONENTS section")
    flop = None
    pattern = re.compile(r"(\s*- (spare_g\d{3}_\w+_\d+) SDFH\w*\b.*?\+ )FIXED \( (-?\d+) (-?\d+) \)(.*)", re.S)
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("END COMPONENTS"):
            break
        match = pattern.match(lines[number])
        if match:
            flop = number
            break
    if flop is None:
        sys.exit(f"{path} has no spare flop (spare_gNNN_KIND_I of an SDFH cell) placed FIXED on one line")

    # PLACED ONE SITE EAST
    before, name, x, y, after = match.groups()
    lines[flop] = f"{before}PLACED ( {int(x) + round(EAST_UM * units)} {y} ){after}"
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)
    print(f"{name}: FIXED changed to PLACED and moved {EAST_UM:+g} um east in {path}")


if __name__ == "__main__":
    main()
