#!/usr/bin/env python3
import sys

LIMIT_PS = 10.0


def read_table(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            arcs[tuple(words[:3])] = float(words[3])
    if not arcs:
        raise ValueError(f"{path} holds no arcs")
    return arcs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: port_timing.py CORNER FLAT_TABLE VIEW_TABLE")
    corner = sys.argv[1]
    try:
        flat = read_table(sys.argv[2])
        view = read_table(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"port_timing {corner}: cannot check: {error}")
        sys.exit(2)

    failures = []
    for arc in sorted(set(flat) - set(view)):
        failures.append(f"{' '.join(arc)} is timed flat ({flat[arc]:.1f} ps) but has no arc in the view")
    for arc in sorted(set(view) - set(flat)):
        failures.append(f"{' '.join(arc)} is in the view ({view[arc]:.1f} ps) but has no path flat")
    common = sorted(set(flat) & set(view), key=lambda arc: -abs(view[arc] - flat[arc]))
    for arc in common:
        if abs(view[arc] - flat[arc]) > LIMIT_PS:
            failures.append(f"{' '.join(arc)}: view {view[arc]:.1f} ps, flat {flat[arc]:.1f} ps")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")

    worst = common[0] if common else None
    figure = (f"worst {view[worst] - flat[worst]:+.1f} ps at {' '.join(worst)}" if worst else "no common arc")
    verdict = "FAIL" if failures or not common else "PASS"
    print(f"port_timing {corner}: {verdict} {len(common)} arcs compared, {figure}, limit {LIMIT_PS:.0f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
