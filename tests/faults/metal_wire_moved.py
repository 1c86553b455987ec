#!/usr/bin/env python3
import os
import re
import sys

TRACK = 72                             # M2 pitch, database units


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: metal_wire_moved.py FINAL.def [CONNECTIONS.csv]")
    path = sys.argv[1]
    text = open(path).read()
    touched = set()
    if len(sys.argv) == 3:
        touched = {line.rstrip("\n").split(",")[2] for line in open(sys.argv[2]).readlines()[1:]}

    # FIRST ROUTED NET OUTSIDE THE CHANGE
    start = text.index("\nNETS ")
    net = re.compile(r"^    - (\S+) ([^;]*?)\+ ROUTED (M\d) \( (-?\d+) (-?\d+) \)", re.M | re.S)
    for match in net.finditer(text, start):
        if "spare_" not in match.group(2) and not match.group(1).startswith(("metal_", "spare_")) \
                and match.group(1) not in touched:
            break
    else:
        sys.exit(f"{path}: no routed net outside the change")

    # ITS FIRST POINT ONE TRACK EAST
    x = int(match.group(4))
    text = text[:match.start(4)] + str(x + TRACK) + text[match.end(4):]
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)
    print(f"net {match.group(1)}: first {match.group(3)} point moved {TRACK} units east in {path}")


if __name__ == "__main__":
    main()
