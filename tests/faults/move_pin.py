#!/usr/bin/env python3
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_pin.py LAYOUT.def PIN EAST_UM")
    path, pin, east = sys.argv[1], sys.argv[2], float(sys.argv[3])

    # PIN SHIFTED ALONG X
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
    if units is None or pins is None:
        sys.exit(f"{path} has no UNITS or PINS section")
    statement = re.search(rf"^\s*- {re.escape(pin)} .*?;$", pins.group(), re.M | re.S)
    place = statement and re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement.group())
    if place is None:
        sys.exit(f"{pin} is not a placed pin of {path}")
    x = int(place.group(2)) + round(east * int(units.group(1)))
    moved = statement.group().replace(place.group(), f"+ {place.group(1)} ( {x} {place.group(3)} )")
    start = pins.start() + statement.start()
    with open(path + ".fault", "w") as handle:
        handle.write(text[:start] + moved + text[start + len(statement.group()):])
    os.replace(path + ".fault", path)
    print(f"{pin} moved {east:+g} um to x {x / int(units.group(1)):.3f} in {path}")


if __name__ == "__main__":
    main()
