#!/usr/bin/env python3
"""Copies a netlist without the scan_out port, which the reference does not compare."""
import re
import sys

def main(source, target):
    text = open(source).read()
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out(?=[,)\s])|scan_out\s*,\s*", "", text[:header_end + 2], count=1)
    body = text[header_end + 2:]
    body, outputs = re.subn(r"^\s*output\s+\[8:0\]\s+scan_out\s*;\n", "", body, flags=re.M)
    body, assigns = re.subn(r"^\s*assign\s+scan_out\[\d\]\s*=.*;\n", "", body, flags=re.M)
    # A bit with a port buffer is that buffer's output, which is left open.
    body, buffered = re.subn(r"\.Y\(scan_out\[\d\]\)", ".Y()", body)
    if "scan_out" in header or outputs != 1 or assigns + buffered != 9:
        sys.exit(f"drop_scan_outputs: unexpected scan_out wiring in {source} "
                 f"({outputs} declarations, {assigns} assignments, {buffered} buffer outputs)")
    if re.search(r"\bscan_out\b", body):
        sys.exit(f"drop_scan_outputs: scan_out is still used in {source}")
    open(target, "w").write(header + body)

if __name__ == "__main__":
    main(*sys.argv[1:3])
