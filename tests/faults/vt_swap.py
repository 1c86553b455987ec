#!/usr/bin/env python3
import glob
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


def main():
    path = sys.argv[1]

    # SLVT TWINS
    slvt = set()
    for lef in glob.glob(os.path.join(KIT_LEF, "asap7sc7p5t_*_SL_*.lef")):
        with open(lef) as handle:
            slvt |= {line.split()[1] for line in handle if line.startswith("MACRO ")}
    if not slvt:
        sys.exit(f"no SLVT LEF under {KIT_LEF}")

    # EVERY SECOND RVT LOGIC CELL
    # Fillers, taps and decaps are left alone, since the share counts logic cells only.
    inside = False
    seen = renamed = 0
    with open(path) as source, open(path + ".fault", "w") as out:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = re.match(r"(\s*- \S+ )(\w+)_ASAP7_75t_R( .*)", line, re.S)
                if match and not re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
                    twin = f"{match.group(2)}_ASAP7_75t_SL"
                    seen += 1
                    if twin in slvt and seen % 2 == 0:
                        line = match.group(1) + twin + match.group(3)
                        renamed += 1
            out.write(line)
    os.replace(path + ".fault", path)
    print(f"{renamed} of {seen} RVT logic cells renamed SLVT in {path}")


if __name__ == "__main__":
    main()
