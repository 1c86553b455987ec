#!/usr/bin/env python3
import math
import os
import re
import sys


def main():
    path = sys.argv[1]

    # SQUARE OF THE SAME AREA
    square = None
    with open(path) as source, open(path + ".fault", "w") as out:
        for line in source:
            match = None if square else re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                left, bottom, right, top = map(int, match.groups())
                side = round(math.sqrt((right - left) * (top - bottom)))
                square = f"DIEAREA ( {left} {bottom} ) ( {left + side} {bottom + side} ) ;"
                line = square + "\n"
            out.write(line)
    if not square:
        sys.exit(f"{path} has no two-point DIEAREA")
    os.replace(path + ".fault", path)
    print(f"die of {path} made square: {square}")


if __name__ == "__main__":
    main()
