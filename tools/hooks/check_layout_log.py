#!/usr/bin/env python3
"""Fails a layout step whose log shows a constraint that matched nothing."""
import re
import sys

# The timer's warnings for a name that matches nothing (instance, clock, library cell, net,
# pin, port, empty filter) and for an exception left with an empty list.
UNMATCHED = re.compile(r"\[WARNING STA-(0349|0351|0354|0361|0363|0366|0473|3486)\]|\[ERROR STA-")

def main(path):
    try:
        lines = open(path, errors="replace").read().splitlines()
    except OSError as error:
        sys.exit(f"check_layout_log: cannot read {path}: {error}")
    if not lines:
        sys.exit(f"check_layout_log: {path} is empty")
    found = [line for line in lines if UNMATCHED.search(line)]
    for line in found[:20]:
        print(f"{path}: {line}")
    if found:
        sys.exit(f"check_layout_log: {len(found)} constraint lines matched nothing in {path}")

if __name__ == "__main__":
    main(sys.argv[1])
