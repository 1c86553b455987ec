#!/usr/bin/env python3
"""Writes or checks the frozen-layout exceptions of the ECO's sign-off configuration.

Usage: eco_frozen.py write|check CONFIG REMOVED_LIST CHANGES_REPORT

The exceptions are the cells that the ECO removed (its layout script's list) and the registers
that it added to the clock tree (the change report), named as the sign-off report prints them.
write puts them between the configuration's markers; check fails when the committed list differs
from the one that the last ECO build made.
"""
import re
import sys

BEGIN = "# BEGIN GENERATED EXCEPTIONS (scripts/eco_frozen.py write)"
END = "# END GENERATED EXCEPTIONS"


def exceptions(removed_path, changes_path):
    removed = [line.strip() for line in open(removed_path) if line.strip()]
    registers = set()
    for line in open(changes_path):
        if line.startswith("register "):
            name = line.split()[1]
            registers.add(re.sub(r"\\?\[\d+\\?\]\$.*$|\$.*$", "", name) + "*")
    if not removed or not registers:
        sys.exit("eco_frozen: no removed cells or no added registers in the ECO's lists")
    names = sorted(registers) + sorted(removed)
    return "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"


def main():
    mode, config, removed_path, changes_path = sys.argv[1:5]
    text = open(config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"eco_frozen: {config} lacks the markers")
    head, rest = text.split(BEGIN + "\n", 1)
    committed, tail = rest.split(END, 1)
    built = exceptions(removed_path, changes_path)
    if mode == "write":
        open(config, "w").write(head + BEGIN + "\n" + built + END + tail)
        print(f"eco_frozen: {built.count(chr(10)) - 2} exceptions written to {config}")
    elif committed != built:
        old = set(re.findall(r'"([^"]+)"', committed))
        new = set(re.findall(r'"([^"]+)"', built))
        sys.exit(f"eco_frozen: FAIL the committed exceptions differ from the build: "
                 f"{len(new - old)} missing, {len(old - new)} extra; run 'make eco-frozen-list'")
    else:
        print(f"eco_frozen: PASS {built.count(chr(10)) - 2} exceptions match the ECO build")


if __name__ == "__main__":
    main()
