#!/usr/bin/env python3
"""Copies a netlist with each used spare flop named as the changed RTL's synthesis names its
register, since the equivalence checker pairs a register it cannot find by name only by its
behaviour, which failed for the metal-only change's register."""
import csv
import re
import sys


def main(source, target, mapping, synthesis):
    text = open(source).read()
    synthesized = open(synthesis).read()
    rows = list(csv.DictReader(open(mapping)))
    if not rows or set(rows[0]) != {"spare", "register"}:
        sys.exit(f"name_registers: {mapping} needs the columns spare and register")
    for row in rows:
        names = re.findall(r"^\s*\w+\s+\\(" + re.escape(row["register"]) + r"\$\S*) ", synthesized, re.M)
        if len(names) != 1:
            sys.exit(f"name_registers: {len(names)} registers named {row['register']} in {synthesis}")
        text, count = re.subn(r"^(\s*\w+\s+)" + re.escape(row["spare"]) + r" \(",
                              lambda match: f"{match.group(1)}\\{names[0]}  (", text, flags=re.M)
        if count != 1:
            sys.exit(f"name_registers: {count} instances named {row['spare']} in {source}")
        print(f"name_registers: {row['spare']} named {names[0]}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main(*sys.argv[1:5])
