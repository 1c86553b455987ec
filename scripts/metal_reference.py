#!/usr/bin/env python3
"""The start's synthesized netlist with the metal-only change applied as the layout applies it:
every pin of the change list joined to the same nets, found by the same pin queries, with the
spare cells as new instances of their kinds and tied inputs on constant 0. The synthesized
netlist has no scan, so rows for scan inputs are left out, and a spare flop is clocked by
clk_adc unless the change moves its clock pin."""
import argparse
import csv
import re
import sys

SPARE = re.compile(r"spare_g(\d{3})_([a-z0-9_]+?)_(\d+)$")
SCAN_PINS = {"SI", "SE"}
INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)


def name_of(text):
    return text.strip().lstrip("\\")


def spaced(net):
    return net + " " if net.startswith("\\") else net


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", help="the change's connections, with queries")
    parser.add_argument("netlist", help="synthesized netlist of the start")
    parser.add_argument("--mix", required=True, help="spare mix (kind,cell,per_group)")
    parser.add_argument("--reset-root", default="u_rst_adc.stage2_q$_DFF_P_/QN")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    masters = {row["kind"]: row["cell"] for row in csv.DictReader(open(arguments.mix))}
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(4)))
        instances[name_of(match.group(3))] = (match, pins)

    added = {}

    def net_on(query):
        instance, pin = query.rsplit("/", 1)
        spare = SPARE.match(instance)
        if spare and instance not in instances:
            net = f"metal_{instance}_{pin}"
            added.setdefault(instance, (masters[spare.group(2)], {}))[1][pin] = net
            return net
        if instance not in instances or pin not in instances[instance][1]:
            sys.exit(f"metal_reference: {query} is on no net of {arguments.netlist}")
        return instances[instance][1][pin]

    # every query resolved on the start before any change
    rows = list(csv.DictReader(open(arguments.change)))
    moved = {}
    reset_low = None
    for row in rows:
        instance, pin, connection = row["instance"], row["pin"], row["connection"]
        if pin in SCAN_PINS:
            continue
        kind, _, argument = connection.partition(":")
        if kind == "new":
            net = escaped(argument)
        elif kind == "pin":
            net = net_on(argument)
        elif kind == "reset_low":
            reset_low = net_on(arguments.reset_root)
            net = "metal_reset_n"
        elif kind == "tie":
            net = "1'b0"
        else:
            sys.exit(f"metal_reference: unknown connection {connection}")
        spare = SPARE.match(instance)
        if spare and instance not in instances:
            added.setdefault(instance, (masters[spare.group(2)], {}))[1][pin] = net
        elif instance in instances:
            moved.setdefault(instance, {})[pin] = net
        else:
            sys.exit(f"metal_reference: no instance {instance}")

    # the moved pins of existing cells
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        name = name_of(match.group(3))
        if name not in moved:
            continue
        pins = dict(instances[name][1])
        pins.update(moved.pop(name))
        body = ",\n    ".join(f".{pin}({spaced(net)})" for pin, net in pins.items())
        pieces += [text[last:match.start()], f"{match.group(1)}{match.group(2)} {match.group(3)} ({body});"]
        last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)

    # the spare cells and the reset's inverse, before the module's end
    new_nets = {escaped(row["connection"].partition(":")[2]) for row in rows
                if row["connection"].startswith("new:") and row["pin"] not in SCAN_PINS}
    wires = sorted(({net for _, pins in added.values() for net in pins.values() if net.startswith("metal_")}
                    | new_nets) - {"metal_reset_n"})
    lines = [f"  wire {net};" for net in wires]
    if reset_low is not None:
        lines += ["  wire metal_reset_n;",
                  f"  INVx1_ASAP7_75t_R metal_reference_reset_n (.A({spaced(reset_low)}), .Y(metal_reset_n));"]
    for instance, (cell, pins) in sorted(added.items()):
        body = ", ".join(f".{pin}({spaced(net)})" for pin, net in pins.items())
        if cell.startswith("SDFH"):
            if "CLK" not in pins:
                body += ", .CLK(clk_adc)"
            cell = "DFFHQNx1_ASAP7_75t_L"
        lines.append(f"  {cell} {instance} ({body});")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(arguments.out, "w").write(text)
    print(f"metal_reference: {len(added)} spare cells added, {len(wires)} new nets, in {arguments.out}")


if __name__ == "__main__":
    main()
