#!/usr/bin/env python3
import os
import re
import sys

SPARE_PIN = "spare_g063_oa21_0/B"


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: metal_tie_back.py FINAL.def [SPARE/PIN]")
    path = sys.argv[1]
    text = open(path).read()
    instance, pin = (sys.argv[2] if len(sys.argv) == 3 else SPARE_PIN).rsplit("/", 1)
    tie = f"spare_g{instance[7:10]}_low"

    # PIN OFF ITS NET
    token = f"( {instance} {pin} )"
    start = text.index("\nNETS ")
    owner = re.compile(r"^    - (\S+) [^;]*?" + re.escape(token), re.M | re.S)
    match = owner.search(text, start)
    if match is None:
        sys.exit(f"{path}: {instance} {pin} is on no net")
    net = match.group(1)
    if net == tie:
        sys.exit(f"{path}: {instance} {pin} is already on {tie}")
    end = text.index(token, match.start()) + len(token)
    text = text[:end - len(token)] + text[end:]

    # AND ONTO THE GROUP'S TIE
    header = re.compile(r"^    - " + re.escape(tie) + r" ", re.M)
    found = header.search(text, start)
    if found is None:
        sys.exit(f"{path}: no tie net {tie}")
    text = text[:found.end()] + token + " " + text[found.end():]
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)
    print(f"{instance} {pin} moved from net {net} back to its tie {tie} in {path}")


if __name__ == "__main__":
    main()
