#!/usr/bin/env python3
"""Compare the wait states of plain transfers before and after a change, phase by phase."""
import argparse
import re
import sys

LINE = re.compile(r"^waits (\w+) phase (\d+): (\d+)$")


def read(path):
    waits = {}
    text = open(path).read()
    if "transfer_waits: PASS" not in text:
        sys.exit(f"transfer_waits: FAIL {path} has no passing result line")
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if match:
            key = (match.group(1), int(match.group(2)))
            waits[key] = max(waits.get(key, 0), int(match.group(3)))
    if not waits:
        sys.exit(f"transfer_waits: FAIL {path} lists no transfer")
    return waits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pairs", nargs="+", help="BEFORE.log AFTER.log, one pair per clk_adc period")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        sys.exit("transfer_waits: FAIL give the logs in pairs, before and after")
    longer = 0
    for before_path, after_path in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        before, after = read(before_path), read(after_path)
        if set(before) != set(after):
            sys.exit(f"transfer_waits: FAIL {before_path} and {after_path} list different transfers")
        for kind in sorted({kind for kind, _ in before}):
            phases = sorted(phase for name, phase in before if name == kind)
            was = sorted({before[(kind, phase)] for phase in phases})
            now = sorted({after[(kind, phase)] for phase in phases})
            worse = [phase for phase in phases if after[(kind, phase)] > before[(kind, phase)]]
            longer += len(worse)
            print(f"transfer_waits: {after_path} {kind}: wait states {now} against {was} over {len(phases)} phases"
                  + (f", longer at phases {worse}" if worse else ""))
    if longer:
        print(f"transfer_waits: FAIL {longer} transfers are longer than before")
        sys.exit(1)
    print("transfer_waits: PASS no transfer is longer than before")


if __name__ == "__main__":
    main()
