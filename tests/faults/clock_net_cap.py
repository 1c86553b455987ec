#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

SCALE = 50.0


def main():
    path = sys.argv[1]

    # NAMES AND REGISTER LOADS
    names = {}
    loads = Counter()
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif net is None:
                match = re.match(r"(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
            elif line.startswith("*I ") and re.match(r"\*I \S+:CLK I ", line):
                loads[net] += 1
    clock_nets = {key: count for key, count in loads.items()
                  if re.match(r"clknet_.*clk_adc", names.get(key, key))}
    if not clock_nets:
        sys.exit(f"no clk_adc tree net drives a register in {path}")
    target = max(clock_nets, key=lambda key: (clock_nets[key], key))

    # SCALED CAPACITANCE
    # Ground and coupling entries alike carry their value last.
    damaged = path + ".fault"
    inside = section = None
    with open(path) as source, open(damaged, "w") as out:
        for line in source:
            words = line.split()
            if line.startswith("*D_NET"):
                inside = words[1] == target
                section = None
                if inside:
                    total = float(words[2])
                    line = f"*D_NET {target} {total * SCALE:g}\n"
            elif inside and words and words[0].startswith("*"):
                section = words[0]
            elif inside and section == "*CAP" and len(words) >= 3:
                words[-1] = f"{float(words[-1]) * SCALE:g}"
                line = " ".join(words) + "\n"
            out.write(line)
    os.replace(damaged, path)
    print(f"{names.get(target, target)}: {clock_nets[target]} register clock pins, "
          f"capacitance {total * 1e3:.2f} fF scaled by {SCALE:g}")


if __name__ == "__main__":
    main()
