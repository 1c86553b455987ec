#!/usr/bin/env python3
import os
import re
import sys

FLOP = r"g_lane\[2\]\.u_recon\.a3_q\[7\]"


def main():
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    # SCAN ENABLE OF ONE FLOP
    # Tied low, the flop keeps its functional input while the chain shifts, so the chain's
    # pattern is broken from that flop on and the trace still finds every link.
    cell = re.search(rf"^\s*SDFH\w+\s+\\{FLOP}\S*\s*\(.*?\);", text, re.M | re.S)
    if cell is None:
        sys.exit(f"no scan flop {FLOP} in {path}")
    body, count = re.subn(r"\.SE\(\s*[^)]*?\s*\)", ".SE(1'b0)", cell.group())
    if count != 1:
        sys.exit(f"{FLOP} has {count} scan enables, not one")
    with open(path + ".fault", "w") as handle:
        handle.write(text[:cell.start()] + body + text[cell.end():])
    os.replace(path + ".fault", path)
    print(f"scan enable of {cell.group().split()[1]} tied low in {path}")


if __name__ == "__main__":
    main()
