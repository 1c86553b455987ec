#!/usr/bin/env python3
import os
import re
import sys

FLOP = r"g_lane\[2\]\.u_recon\.a3_q\[7\]"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    # SCAN INPUT OF ONE FLOP
    # The pin is left open, so the chain ends at the flop before it.
    cell = re.search(rf"^\s*SDFH\w+\s+\\{FLOP}\S*\s*\(.*?\);", text, re.M | re.S)
    if cell is None:
        sys.exit(f"no scan flop {FLOP} in {path}")
    body, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", ".SI()", cell.group())
    if count != 1:
        sys.exit(f"{FLOP} has {count} scan inputs, not one")
    with open(path + ".fault", "w") as handle:
        handle.write(text[:cell.start()] + body + text[cell.end():])
    os.replace(path + ".fault", path)
    print(f"scan input of {cell.group().split()[1]} left open in {path}")


if __name__ == "__main__":
    main()
