#!/usr/bin/env python3
import re
import sys

from layout_files import CannotCheck, read_def, read_masters, read_netlist

ASPECT = 1.25                          # height over width
ASPECT_TOLERANCE = 0.03
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
SETTINGS = "flow/settings.tcl"


def starting_area(netlist, library):
    """Cell and SRAM area of the synthesized netlist, each flop at the area of its scan twin."""
    excluded = []
    with open(SETTINGS) as handle:
        for line in handle:
            match = re.match(r"set scan_exclude \{(.*)\}", line)
            if match:
                excluded = [re.escape(word).replace(r"\*", ".*") for word in match.group(1).split()]
    cells = macros = 0.0
    for master, instance in read_netlist(netlist):
        twin = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        if twin != master and not any(re.fullmatch(pattern, instance) for pattern in excluded):
            master = twin
        if master not in library or library[master]["size"] is None:
            raise CannotCheck(f"no LEF size for {master}")
        width, height = library[master]["size"]
        if library[master]["class"] == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: outline.py FINAL.def SYNTHESIZED.v")
    try:
        library = read_masters()
        die = read_def(sys.argv[1], ())["die"]
        cells, macros = starting_area(sys.argv[2], library)
    except (CannotCheck, OSError, ValueError) as error:
        print(f"outline: cannot check: {error}")
        sys.exit(2)

    width, height = die[2] - die[0], die[3] - die[1]
    area = width * height
    aspect = height / width
    utilization = (cells + macros) / area
    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"aspect 1:{aspect:.3f} is not within {ASPECT_TOLERANCE:.0%} of 1:{ASPECT}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        failures.append(f"starting utilization {utilization:.1%} is not within {UTILIZATION_TOLERANCE:.0%} of {UTILIZATION:.0%}")
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"outline: {verdict} die {width:.3f} x {height:.3f} um, {area:.1f} um2, aspect 1:{aspect:.3f}, "
          f"starting utilization {utilization:.1%} (cells {cells:.1f} um2, SRAMs {macros:.1f} um2)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
