#!/usr/bin/env python3
import argparse
import re
import sys

LEAKAGE = re.compile(r"^leakage ss: ([0-9.]+) mW, of which SRAMs ([0-9.]+) mW")
CAPTURE = re.compile(r"^capture_power tt: PASS ([0-9.]+) mW, cells ([0-9.]+) mW, SRAMs ([0-9.]+) mW.* over (\d+) cycles")


def read_line(path, pattern):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        sys.exit(f"power_limits: cannot read {path}: {error.strerror}")
    found = [pattern.match(line) for line in lines]
    found = [match for match in found if match]
    if len(found) != 1:
        sys.exit(f"power_limits: {path} has {len(found)} result lines, expected one")
    return found[0]


parser = argparse.ArgumentParser(description="Leakage at SS and capture power against their bounds.")
parser.add_argument("--leakage", required=True, help="leakage log of the new layout")
parser.add_argument("--leakage-max", type=float, required=True, help="bound in mW")
parser.add_argument("--capture", required=True, help="capture power log of the new layout")
parser.add_argument("--capture-before", required=True, help="capture power log of the earlier release")
parser.add_argument("--rise-max", type=float, required=True, help="bound on the rise of capture power, percent")
args = parser.parse_args()

leakage = float(read_line(args.leakage, LEAKAGE).group(1))
capture = read_line(args.capture, CAPTURE)
before = read_line(args.capture_before, CAPTURE)
if capture.group(4) != before.group(4):
    sys.exit(f"power_limits: the capture windows differ ({capture.group(4)} and {before.group(4)} cycles)")

total = float(capture.group(1))
total_before = float(before.group(1))
rise = 100.0 * (total / total_before - 1.0)
cells_rise = 100.0 * (float(capture.group(2)) / float(before.group(2)) - 1.0)

failures = []
if leakage > args.leakage_max:
    failures.append(f"FAIL leakage ss {leakage:.3f} mW over {args.leakage_max:.3f} mW")
if rise > args.rise_max:
    failures.append(f"FAIL capture power {total:.3f} mW, {rise:+.2f}% against {total_before:.3f} mW, over {args.rise_max:+.1f}%")
for line in failures:
    print(f"power_limits: {line}")

verdict = "FAIL" if failures else "PASS"
print(f"power_limits: {verdict} leakage ss {leakage:.3f} mW (bound {args.leakage_max:.3f}); "
      f"capture {total:.3f} mW against {total_before:.3f} mW, {rise:+.2f}% (bound {args.rise_max:+.1f}%), "
      f"cells {capture.group(2)} against {before.group(2)} mW, {cells_rise:+.2f}%, over {capture.group(4)} cycles")
sys.exit(1 if failures else 0)
