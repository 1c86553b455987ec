#!/usr/bin/env python3
import re
import sys
from collections import Counter

from layout_files import CannotCheck, read_def, read_masters, read_netlist

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(path):
    library = read_masters()
    if path.endswith(".def"):
        used = [entry["master"] for entry in read_def(path, ("COMPONENTS",))["components"].values()]
        if not used:
            raise CannotCheck(f"{path} holds no cells")
    else:
        used = [master for master, _ in read_netlist(path)]

    # LOGIC CELLS
    # Fillers, taps and decaps have no signal pin and do not count; SRAMs are no standard cells.
    flavours = Counter()
    for master in used:
        if master not in library:
            raise CannotCheck(f"no LEF for {master}")
        if library[master]["class"] == "BLOCK" or not library[master]["signals"]:
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not match:
            raise CannotCheck(f"{master} has no threshold suffix")
        flavours[FLAVOURS[match.group(1)]] += 1
    if not flavours:
        raise CannotCheck(f"{path} holds no logic cells")
    return flavours


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_share.py FINAL.def|FINAL.v")
    try:
        flavours = count(sys.argv[1])
    except (CannotCheck, OSError, ValueError) as error:
        print(f"vt_share: cannot check: {error}")
        sys.exit(2)
    total = sum(flavours.values())
    share = flavours["SLVT"] / total
    mix = ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "RVT", "SLVT"))
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    print(f"vt_share: {verdict} SLVT {share:.1%} of {total} cells ({mix}), limit {SLVT_LIMIT:.0%}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
