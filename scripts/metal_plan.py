#!/usr/bin/env python3
"""Resolve the metal-only change into the connections that the layout stage applies."""
import argparse
import csv
import math
import re
import sys

SPARE = re.compile(r"spare_g(\d{3})_([a-z0-9_]+?)_(\d+)$")
OUTPUT_PINS = {"Y", "QN", "L", "H"}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = text.split("\nCOMPONENTS", 1)[1].split("\nEND COMPONENTS", 1)[0]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        cells[plain(match.group(1))] = (match.group(1), match.group(2),
                                        int(match.group(3)) / units, int(match.group(4)) / units)
    nets_text = text.split("\nNETS", 1)[1].split("\nEND NETS", 1)[0]
    net_of = {}
    pins_of = {}
    for block in nets_text.split(";\n"):
        header = re.match(r"\s*- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", block)
        if not header:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.group(2))
        name = header.group(1)
        pins_of[name] = [(plain(instance), pin) for instance, pin in pins if instance != "PIN"]
        for instance, pin in pins_of[name]:
            net_of[(instance, pin)] = name
    if not cells or not net_of:
        sys.exit(f"{path}: no components or nets read")
    return cells, net_of, pins_of


def reset_nets(cells, net_of, pins_of, root_pin):
    """Nets of the reset tree from its root, with their polarity against the root."""
    instance, pin = root_pin.rsplit("/", 1)
    start = net_of.get((instance, pin))
    if start is None:
        sys.exit(f"reset root {root_pin} is on no net")
    found = {start: 0}
    todo = [start]
    while todo:
        net = todo.pop()
        for load, load_pin in pins_of[net]:
            master = cells[load][1]
            if load_pin != "A" or not (master.startswith("BUF") or master.startswith("INV")):
                continue
            output = net_of.get((load, "Y"))
            if output is not None and output not in found:
                found[output] = found[net] ^ master.startswith("INV")
                todo.append(output)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="the change's connections, with queries")
    parser.add_argument("start", help="routed DEF of the start layout")
    parser.add_argument("--mix", required=True, help="spare mix (kind,cell,per_group)")
    parser.add_argument("--reset-root", default="u_rst_adc.stage2_q$_DFF_P_/QN",
                        help="pin that drives the active-high reset tree")
    parser.add_argument("--connections", required=True, help="resolved connections to write")
    parser.add_argument("--report", required=True, help="spares used, with their distances")
    parser.add_argument("--table", help="the same as a reStructuredText table for the change plan")
    parser.add_argument("--made-by", default="make metal-plan", help="the target named in the table's header")
    arguments = parser.parse_args()

    cells, net_of, pins_of = read_def(arguments.start)
    masters = {row["kind"]: row["cell"] for row in csv.DictReader(open(arguments.mix))}
    reset = reset_nets(cells, net_of, pins_of, arguments.reset_root)

    rows = list(csv.DictReader(open(arguments.change)))
    if not rows or set(rows[0]) != {"instance", "pin", "connection", "function"}:
        sys.exit(f"{arguments.change}: expected columns instance,pin,connection,function")
    failures = []
    resolved = []
    for line, row in enumerate(rows, start=2):
        instance, pin, connection = row["instance"], row["pin"], row["connection"]
        if instance not in cells:
            failures.append(f"line {line}: no cell {instance}")
            continue
        spare = SPARE.match(instance)
        if spare and masters.get(spare.group(2)) != cells[instance][1]:
            failures.append(f"line {line}: {instance} is not a {spare.group(2)}")
        kind, _, argument = connection.partition(":")
        if kind == "new":
            net = argument
            if net in pins_of:
                failures.append(f"line {line}: new net {net} exists in the start layout")
        elif kind == "pin":
            source, source_pin = argument.rsplit("/", 1)
            net = net_of.get((source, source_pin))
            if net is None:
                failures.append(f"line {line}: {argument} is on no net")
                continue
        elif kind == "reset_low" and argument:
            source, source_pin = argument.rsplit("/", 1)
            net = net_of.get((source, source_pin))
            if net is None or reset.get(net) != 1:
                failures.append(f"line {line}: {argument} is on no active-low net of the reset tree")
                continue
        elif kind == "reset_low":
            x, y = cells[instance][2:]
            candidates = []
            for name, polarity in reset.items():
                if polarity != 1:
                    continue
                distance = min(math.dist((x, y), cells[load][2:]) for load, _ in pins_of[name])
                candidates.append((distance, len(pins_of[name]), name))
            if not candidates:
                failures.append(f"line {line}: the reset tree has no active-low net")
                continue
            net = min(candidates)[2]
        elif kind == "tie":
            if not spare:
                failures.append(f"line {line}: only a spare input is tied")
                continue
            net = f"spare_g{spare.group(1)}_low"
            if net not in pins_of:
                failures.append(f"line {line}: {instance} has no tie net {net}")
        else:
            failures.append(f"line {line}: unknown connection {connection}")
            continue
        resolved.append((cells[instance][0], pin, net, instance, row["function"]))

    # every input of a used gate is either driven by the change or tied, and its output drives
    used = sorted({r[3] for r in resolved if SPARE.match(r[3])})
    for instance in used:
        listed = {r[1] for r in resolved if r[3] == instance}
        for (cell, pin), net in net_of.items():
            if cell == instance and pin not in listed and pin not in ("CLK", "SE", "SI", "QN"):
                failures.append(f"{instance} {pin} is not in the change (on {net})")
        if not (listed & OUTPUT_PINS) and not instance.endswith("flop_0"):
            failures.append(f"{instance} drives nothing")

    if failures:
        print("\n".join(f"metal_plan: FAIL {failure}" for failure in failures))
        sys.exit(1)

    with open(arguments.connections, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "pin", "net"])
        for instance, pin, net, name, _ in resolved:
            if net_of.get((name, pin)) != net or pin in OUTPUT_PINS:
                writer.writerow([instance, pin, net])

    # Each used spare is measured to the nearest function cell that it joins, directly or, for a
    # gate inside the change, through the fewest other spares.
    members = {}
    for _, pin, net, instance, _ in resolved:
        if not (net.startswith("spare_g") and net.endswith("_low")):
            members.setdefault(net, set()).add(instance)
    for net in list(members):
        members[net] |= {load for load, _ in pins_of.get(net, [])}
    nets_of = {}
    for net, names in members.items():
        for name in names:
            nets_of.setdefault(name, set()).add(net)
    table = []
    with open(arguments.report, "w") as handle:
        handle.write("spare,group,kind,x_um,y_um,function,joins,distance_um\n")
        for instance in used:
            spare = SPARE.match(instance)
            x, y = cells[instance][2:]
            seen = {instance}
            front = {instance}
            reached = set()
            while front and not reached:
                step = {other for name in front for net in nets_of.get(name, ()) for other in members[net]} - seen
                reached = {name for name in step if not SPARE.match(name)}
                seen |= step
                front = step
            nearest = min(reached, key=lambda s: math.dist((x, y), cells[s][2:]))
            distance = math.dist((x, y), cells[nearest][2:])
            function = next(r[4] for r in resolved if r[3] == instance)
            handle.write(f"{instance},{int(spare.group(1))},{spare.group(2)},{x:.3f},{y:.3f},{function},"
                         f"{nearest},{distance:.1f}\n")
            table.append((instance, str(int(spare.group(1))), spare.group(2), f"{x:.2f}, {y:.2f}", function,
                          f"``{nearest}``", f"{distance:.1f}"))
    if arguments.table:
        heads = ("Spare", "Group", "Kind", "Position (um)", "Function", "Joins", "um")
        table = [(f"``{row[0]}``",) + row[1:] for row in table]
        widths = [max(len(head), *(len(row[i]) for row in table)) for i, head in enumerate(heads)]
        rule = "  ".join("=" * width for width in widths)
        lines = [f".. Written by scripts/metal_plan.py ({arguments.made_by}); do not edit.", "", rule,
                 "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
        lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
        lines += [rule, ""]
        with open(arguments.table, "w") as handle:
            handle.write("\n".join(lines))
    new_nets = {row["connection"].partition(":")[2] for row in rows if row["connection"].startswith("new:")}
    print(f"metal_plan: {len(used)} spares in {len({SPARE.match(s).group(1) for s in used})} groups, "
          f"{len({r[2] for r in resolved})} nets, {sum(1 for r in resolved if r[2] in new_nets)} "
          f"pins on new nets")


if __name__ == "__main__":
    main()
