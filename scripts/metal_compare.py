#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
WIRE_START = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
KEYWORDS = {"RECT", "VIRTUAL", "MASK", "STYLE", "TAPER", "TAPERRULE", "SHAPE"}
TECH_VIA = re.compile(r"VIA(\d)(\d)$")


class CannotCheck(Exception):
    pass


# DEF READER
# Statements are joined across lines. Lines outside the sections above (rows, tracks, grid)
# are kept as the header, in order.
def read_def(path):
    design = {"header": [], "counts": {}, "VIAS": {}, "NONDEFAULTRULES": {}, "COMPONENTS": {},
              "PINS": {}, "SPECIALNETS": {}, "NETS": {}}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in SECTIONS:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise CannotCheck(f"{path} line {number}: cannot read section start '{line.strip()}'")
                    section = words[0]
                    design["counts"][section] = int(words[1])
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    design["ended"] = True
                else:
                    design["header"].append(" ".join(words))
                continue
            if words == ["END", section]:
                if statement:
                    raise CannotCheck(f"{path} line {number}: {section} ends inside a statement")
                if len(design[section]) != design["counts"][section]:
                    raise CannotCheck(f"{path}: {section} declares {design['counts'][section]} entries, "
                                      f"{len(design[section])} read")
                section = None
                continue
            if not statement and words[0] != "-":
                raise CannotCheck(f"{path} line {number}: statement in {section} does not start with '-'")
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name = statement[1]
            if name in design[section]:
                raise CannotCheck(f"{path} line {number}: {section} entry {name} appears twice")
            design[section][name] = read_statement(section, statement, path, number)
            statement = []
    if section is not None or not design.get("ended"):
        raise CannotCheck(f"{path} ends inside {section or 'the design'}")
    if not design["COMPONENTS"] or not design["NETS"]:
        raise CannotCheck(f"{path} has no components or no nets")
    return design


def read_statement(section, words, path, number):
    text = " ".join(words[2:])
    if section == "COMPONENTS":
        match = PLACEMENT.search(text)
        if len(words) < 4 or not match:
            raise CannotCheck(f"{path} line {number}: cannot read component '{' '.join(words)[:80]}'")
        status, x, y, orient = match.groups()
        rest = PLACEMENT.sub("", " ".join(words[3:]))
        return {"master": words[2], "place": (int(x), int(y), orient), "status": status, "rest": rest}
    if section != "NETS":
        return text

    # A net's pins come before its first property, and everything from there on is its wiring.
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        end = words.index(")", position)
        if end - position < 3:
            raise CannotCheck(f"{path} line {number}: cannot read a pin of net {words[1]}")
        pins.append((words[position + 1], words[position + 2]))
        position = end + 1
    wiring = words[position:]
    if not wiring or wiring[-1] != ";" or (len(wiring) > 1 and wiring[0] != "+"):
        raise CannotCheck(f"{path} line {number}: cannot read net {words[1]}")
    layers = [wiring[index + 1] for index, word in enumerate(wiring[:-1]) if word in WIRE_START]
    vias = [word for index, word in enumerate(wiring) if index and wiring[index - 1] == ")" and word[0].isalpha()
            and word not in WIRE_START and word not in KEYWORDS]
    digest = hashlib.sha256(" ".join(wiring).encode()).hexdigest()
    return {"pins": frozenset(pins), "wiring": digest, "layers": set(layers), "vias": set(vias)}


# VIA LAYERS
# Generated vias name their layers in the DEF; the technology's own are named VIAab.
def via_layers(design, name):
    text = design["VIAS"].get(name)
    if text is not None:
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        if match:
            return set(match.groups())
        layers = set(re.findall(r"\+ RECT (\S+)", text))
        if layers:
            return {layer for layer in layers if layer.startswith("M")}
    match = TECH_VIA.match(name)
    if match:
        return {f"M{match.group(1)}", f"M{match.group(2)}"}
    raise CannotCheck(f"cannot tell the layers of via {name}")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise CannotCheck(f"cannot read routing layer {layer}")
    return int(match.group(1))


def read_connections(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["instance", "pin", "net"]:
            raise CannotCheck(f"{path}: the header must be instance,pin,net")
        for number, row in enumerate(reader, 2):
            if len(row) != 3 or not all(row):
                raise CannotCheck(f"{path} line {number}: cannot read '{','.join(row)}'")
            rows.append(tuple(row))
    if not rows:
        raise CannotCheck(f"{path} lists no connection")
    return rows


# The list may give names with plain brackets, where the DEF escapes them.
def plain(name):
    return name.replace("\\", "")


def pin_nets(nets):
    where = {}
    for name, net in nets.items():
        for instance, pin in net["pins"]:
            where[(plain(instance), pin)] = name
    return where


def main():
    parser = argparse.ArgumentParser(prog="metal_compare.py")
    parser.add_argument("start", metavar="START_DEF")
    parser.add_argument("result", metavar="RESULT_DEF")
    parser.add_argument("--connections", metavar="CSV", help="connection list that the change applied")
    parser.add_argument("--top-layer", default="M7", help="highest metal for the changed wiring")
    arguments = parser.parse_args()
    try:
        start = read_def(arguments.start)
        result = read_def(arguments.result)
        rows = read_connections(arguments.connections) if arguments.connections else None
        top = layer_number(arguments.top_layer)
    except (CannotCheck, OSError, ValueError) as error:
        print(f"metal_compare: cannot check: {error}")
        sys.exit(1)
    faults = []

    # CELLS
    before, after = start["COMPONENTS"], result["COMPONENTS"]
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    moved = sorted(name for name in common if before[name]["place"] != after[name]["place"])
    remastered = sorted(name for name in common if before[name]["master"] != after[name]["master"])
    other = sorted(name for name in common if (before[name]["status"], before[name]["rest"])
                   != (after[name]["status"], after[name]["rest"]))
    print(f"components: {len(before)} in the start, {len(after)} in the result")
    for label, names in (("added", added), ("removed", removed), ("moved", moved),
                         ("remastered", remastered), ("status changed", other)):
        print(f"  {label}: {len(names)}" + (f" ({', '.join(names[:10])})" if names else ""))
        if names:
            faults.append(f"{len(names)} components {label}")

    # SUPPLY, PORTS AND HEADER
    for section, label in (("SPECIALNETS", "special nets"), ("PINS", "ports"), ("VIAS", "vias"),
                           ("NONDEFAULTRULES", "non-default rules")):
        changed = sorted(name for name in set(start[section]) | set(result[section])
                         if start[section].get(name) != result[section].get(name))
        print(f"{label} changed: {len(changed)}" + (f" ({', '.join(changed[:10])})" if changed else ""))
        if changed:
            faults.append(f"{len(changed)} {label} changed")
    header_changed = start["header"] != result["header"]
    print(f"die, rows, tracks and other statements changed: {'yes' if header_changed else 'no'}")
    if header_changed:
        faults.append("die, rows, tracks or other statements changed")

    # NETS
    # A net whose pins changed is touched and may be wired anew; every other net must keep its
    # wiring exactly.
    nets_before, nets_after = start["NETS"], result["NETS"]
    names = sorted(set(nets_before) | set(nets_after))
    touched = [name for name in names
               if name not in nets_before or name not in nets_after
               or nets_before[name]["pins"] != nets_after[name]["pins"]]
    touched_set = set(touched)
    rewired = [name for name in names if name in nets_before and name in nets_after
               and nets_before[name]["wiring"] != nets_after[name]["wiring"]]
    untouched_rewired = [name for name in rewired if name not in touched_set]
    print(f"nets: {len(nets_before)} in the start, {len(nets_after)} in the result")
    print(f"nets whose pins changed: {len(touched)}")
    for name in touched:
        old = nets_before.get(name, {"pins": frozenset()})["pins"]
        new = nets_after.get(name, {"pins": frozenset()})["pins"]
        state = "new" if name not in nets_before else "removed" if name not in nets_after else "changed"
        gained = " ".join(f"{inst}/{pin}" for inst, pin in sorted(new - old))
        lost = " ".join(f"{inst}/{pin}" for inst, pin in sorted(old - new))
        print(f"  {name} ({state}): +[{gained}] -[{lost}]")
    print(f"nets whose wiring changed: {len(rewired) + len([n for n in touched if n not in nets_before])}")
    for name in sorted(set(rewired) | {n for n in touched if n not in nets_before}):
        net = nets_after.get(name)
        layers = set()
        if net:
            layers = set(net["layers"])
            for via in net["vias"]:
                try:
                    layers |= via_layers(result, via)
                except CannotCheck as error:
                    print(f"metal_compare: cannot check: {error}")
                    sys.exit(1)
        try:
            high = sorted(layer for layer in layers if layer_number(layer) > top)
        except CannotCheck as error:
            print(f"metal_compare: cannot check: {error}")
            sys.exit(1)
        mark = "touched" if name in touched_set else "UNTOUCHED"
        print(f"  {name} ({mark}): {' '.join(sorted(layers, key=layer_number)) or 'no wiring'}")
        if high:
            faults.append(f"net {name} is wired on {' '.join(high)}, above {arguments.top_layer}")
    for name in touched:
        net = nets_after.get(name)
        if net and len({inst for inst, _ in net["pins"]}) > 1 and not net["layers"]:
            faults.append(f"touched net {name} has no wiring")
    if untouched_rewired:
        faults.append(f"{len(untouched_rewired)} untouched nets have new wiring "
                      f"({', '.join(untouched_rewired[:10])})")

    # CONNECTION LIST
    # Every listed pin must sit on its net, and the touched nets must be exactly the listed nets
    # and the nets that the listed pins left.
    if rows is not None:
        where_before, where_after = pin_nets(nets_before), pin_nets(nets_after)
        expected = set()
        for instance, pin, net in rows:
            key = (plain(instance), pin)
            if plain(where_after.get(key, "")) != plain(net):
                faults.append(f"{instance}/{pin} is on {where_after.get(key)}, not {net}")
            expected.add(where_after.get(key, net))
            if key in where_before:
                expected.add(where_before[key])
        expected = {name for name in expected
                    if name not in nets_before or name not in nets_after
                    or nets_before[name]["pins"] != nets_after[name]["pins"]}
        if touched_set != expected:
            faults.append(f"touched nets outside the connection list: {', '.join(sorted(touched_set - expected))}")
        print(f"connection list: {len(rows)} connections checked")

    if faults:
        for fault in faults:
            print(f"metal_compare: FAIL {fault}")
        sys.exit(1)
    print(f"metal_compare: PASS {len(touched)} nets touched, every other net and every cell as in the start")


if __name__ == "__main__":
    main()
