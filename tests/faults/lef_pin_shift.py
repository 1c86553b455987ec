#!/usr/bin/env python3
import os
import sys

PIN = "dout_2[5]"
EAST_UM = 0.048                        # one M5 track


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_pin_shift.py MACRO.lef")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # PORT SHAPES OF ONE PIN
    start = next((number for number, line in enumerate(lines) if line.split() == ["PIN", PIN]), None)
    if start is None:
        sys.exit(f"{path} has no pin {PIN}")
    end = next((number for number in range(start, len(lines)) if lines[number].split() == ["END", PIN]), None)
    if end is None:
        sys.exit(f"{PIN} has no END {PIN} in {path}")

    # ONE TRACK EAST
    moved = 0
    for number in range(start, end):
        words = lines[number].split()
        if not words or words[0] not in ("RECT", "POLYGON"):
            continue
        if words[-1] != ";":
            sys.exit(f"{path} line {number + 1}: {words[0]} of {PIN} does not end on its line")
        coordinates = [float(word) for word in words[1:-1]]
        coordinates[0::2] = [x + EAST_UM for x in coordinates[0::2]]
        indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
        lines[number] = f"{indent}{words[0]}  {' '.join(f'{round(value, 4):.10g}' for value in coordinates)} ;\n"
        moved += 1
    if not moved:
        sys.exit(f"{PIN} has no RECT or POLYGON in {path}")
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)
    print(f"{PIN}: {moved} port shapes moved {EAST_UM:+g} um east in {path}")


if __name__ == "__main__":
    main()
