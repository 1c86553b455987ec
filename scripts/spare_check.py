#!/usr/bin/env python3
import argparse
import csv
import glob
import math
import os
import re
import sys
from collections import Counter, defaultdict

from layout_files import CannotCheck

LISTED = 20
SPARE = re.compile(r"spare_g(\d{3})_(.+)_(\d+)")
TIES = ("TIELO", "TIEHI")
FLOPS = ("SDFH",)
FLOP_PINS = ("D", "SI", "SE", "CLK", "QN")
BUFFERS = ("BUF", "INV", "HB")
CLOCK_GATES = ("ICG",)
CLOCK_PASSES = BUFFERS + CLOCK_GATES
ENABLE_PASSES = ("BUF", "INV")
SCAN_PASSES = BUFFERS
SKIPPED = ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "FILLS", "REGIONS", "GROUPS", "SCANCHAINS",
           "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "PINPROPERTIES", "BEGINEXT")
HORIZONTAL = ("N", "S", "FN", "FS")
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+)(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)?")
STEP_UM = 1.0                          # sample pitch along a row


# LEF

def lef_paths(arguments):
    paths = []
    for argument in arguments:
        if os.path.isdir(argument):
            found = sorted(glob.glob(os.path.join(argument, "*.lef")))
            if not found:
                raise CannotCheck(f"no LEF in {argument}")
            paths += found
        else:
            paths.append(argument)
    return paths


def read_lef(path, masters, sites, origins):
    macro = pin = site = skipping = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if skipping:
                if words[:2] == ["END", skipping]:
                    skipping = None
                continue
            if macro is None and site is None:
                if head in ("PROPERTYDEFINITIONS", "BEGINEXT"):
                    skipping = head
                elif head == "MACRO":
                    if len(words) != 2:
                        raise CannotCheck(f"{path} line {number}: cannot read '{line.strip()}'")
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                elif head == "SITE" and len(words) == 2:
                    site = words[1]
                continue

            # SITE SIZE
            if site is not None:
                if head == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", site]:
                    site = None
                continue

            # MACRO, PINS AND DIRECTIONS
            if head == "END" and len(words) == 2 and pin is not None and words[1] == pin:
                pin = None
            elif head == "END" and len(words) == 2 and words[1] == macro["name"]:
                store(macro, path, masters, origins)
                macro = pin = None
            elif head == "PIN":
                if len(words) != 2:
                    raise CannotCheck(f"{path} line {number}: cannot read '{line.strip()}'")
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and head in ("DIRECTION", "USE") and len(words) >= 2:
                macro["pins"][pin][head.lower()] = words[1]
            elif pin is None and head == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif pin is None and head == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
    if macro is not None or site is not None or skipping:
        raise CannotCheck(f"{path} ends inside {macro['name'] if macro else site or skipping}")


def store(macro, path, masters, origins):
    name = macro.pop("name")
    if name in masters and masters[name] != macro:
        raise CannotCheck(f"{name} is described differently in {origins[name]} and {path}")
    masters[name] = macro
    origins[name] = path


def read_lefs(paths):
    masters, sites, origins = {}, {}, {}
    for path in paths:
        read_lef(path, masters, sites, origins)
    if not masters:
        raise CannotCheck("the LEF files describe no cells")
    return masters, sites


# DEF

def statements(handle, section):
    text = []
    for line in handle:
        stripped = line.strip()
        if not text and stripped.startswith(f"END {section}"):
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise CannotCheck(f"section {section} has no END")


def declared(words, section):
    if len(words) < 2 or not words[1].isdigit():
        raise CannotCheck(f"cannot read the {section} header")
    return int(words[1])


def read_components(handle, design, count):
    placement = re.compile(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?")
    halo = re.compile(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)")
    components = design["components"]
    for statement in statements(handle, "COMPONENTS"):
        words = statement.split(None, 3)
        if len(words) < 4 or words[0] != "-":
            raise CannotCheck(f"cannot read COMPONENTS statement '{statement[:80]}'")
        place = placement.search(statement)
        status, x, y, orient = place.groups() if place else (None, None, None, None)
        margins = halo.search(statement) if "HALO" in statement else None
        components[words[1]] = (words[2], status, None if x is None else (int(x), int(y)), orient,
                                tuple(int(value) for value in margins.groups()) if margins else None)
    if len(components) != count:
        raise CannotCheck(f"COMPONENTS declares {count} components and holds {len(components)}")


def read_pins(handle, design, count):
    for statement in statements(handle, "PINS"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise CannotCheck(f"cannot read PINS statement '{statement[:80]}'")
        net = re.search(r"\+ NET (\S+)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        design["ports"][words[1]] = {"net": net.group(1) if net else None,
                                     "direction": direction.group(1) if direction else None,
                                     "use": use.group(1) if use else "SIGNAL"}
    if len(design["ports"]) != count:
        raise CannotCheck(f"PINS declares {count} pins and holds {len(design['ports'])}")


def read_nets(handle, design, count):
    """Connections of every net; routing is skipped up to the statement's ';'."""
    nets = design["nets"]
    name = None
    routing = False
    connection = None
    for line in handle:
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                name = None
            continue
        words = line.split()
        if not words:
            continue
        if name is None:
            if words[0] == "END" and words[1:2] == ["NETS"]:
                if len(nets) != count:
                    raise CannotCheck(f"NETS declares {count} nets and holds {len(nets)}")
                return
            if words[0] != "-" or len(words) < 2:
                raise CannotCheck(f"cannot read NETS line '{line.strip()[:80]}'")
            name = words[1]
            if name in nets:
                raise CannotCheck(f"net {name} appears twice")
            nets[name] = []
            words = words[2:]
        for word in words:
            if connection is not None:
                if word == ")":
                    if len(connection) < 2:
                        raise CannotCheck(f"cannot read a connection of net {name}")
                    nets[name].append((None if connection[0] == "PIN" else connection[0], connection[1]))
                    connection = None
                else:
                    connection.append(word)
            elif word == "(":
                connection = []
            elif word == ";":
                name = None
                break
            elif word == "+":
                routing = not line.rstrip().endswith(";")
                if not routing:
                    name = None
                break
            else:
                raise CannotCheck(f"cannot read '{word}' in net {name}")
    raise CannotCheck("section NETS has no END")


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}, "ports": {}, "nets": {}}
    seen = set()
    readers = {"COMPONENTS": read_components, "PINS": read_pins, "NETS": read_nets}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    raise CannotCheck(f"cannot read '{line.strip()}'")
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise CannotCheck(f"cannot read '{line.strip()}'")
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                row = ROW.match(" ".join(words))
                if not row:
                    raise CannotCheck(f"cannot read '{line.strip()}'")
                site, x, y, orient, across, up, step_x, step_y = row.groups()[1:]
                design["rows"].append((site, int(x), int(y), orient, int(across or 1), int(up or 1),
                                       int(step_x or 0), int(step_y or 0)))
                seen.add("ROWS")
            elif head in readers:
                seen.add(head)
                readers[head](handle, design, declared(words, head))
            elif head in SKIPPED:
                for skipped in handle:
                    if skipped.lstrip().startswith(f"END {head}"):
                        break
                else:
                    raise CannotCheck(f"section {head} has no END")
    if design["units"] is None:
        raise CannotCheck(f"{path} has no UNITS")
    if design["die"] is None:
        raise CannotCheck(f"{path} has no DIEAREA")
    missing = {"ROWS", "COMPONENTS", "PINS", "NETS"} - seen
    if missing:
        raise CannotCheck(f"{path} has no {', '.join(sorted(missing))} section")
    return design


# PLAN

def read_mix(path, masters):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != ["kind", "cell", "per_group"]:
        raise CannotCheck(f"{path} does not start with the header kind,cell,per_group")
    mix = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != 3 or not re.fullmatch(r"[a-z0-9_]+", row[0]) or not row[2].isdigit() or int(row[2]) < 1:
            raise CannotCheck(f"{path} line {number}: cannot read {','.join(row)}")
        kind, cell, count = row[0], row[1], int(row[2])
        if kind in mix:
            raise CannotCheck(f"{path} lists kind {kind} twice")
        if cell not in masters:
            raise CannotCheck(f"no LEF describes {cell}, the {kind} cell of {path}")
        mix[kind] = {"cell": cell, "per_group": count, "tie": cell.startswith(TIES), "flop": cell.startswith(FLOPS)}
        missing = [pin for pin in FLOP_PINS if pin not in masters[cell]["pins"]]
        if mix[kind]["flop"] and missing:
            raise CannotCheck(f"{cell} has no pins {', '.join(missing)}")
    if not mix:
        raise CannotCheck(f"{path} lists no kinds")
    return mix


def read_plan_settings(path):
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name, kind in (("spare_groups", int), ("spare_reach", float)):
        found = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        if len(found) != 1:
            raise CannotCheck(f"{path} sets {name} {len(found)} times, not once")
        try:
            values[name] = kind(found[0])
        except ValueError:
            raise CannotCheck(f"{path}: cannot read {name} {found[0]}")
    return values["spare_groups"], values["spare_reach"]


# CONNECTIVITY

class Layout:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.ports = design["ports"]
        self.nets = design["nets"]
        self.masters = masters
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def master(self, instance):
        component = self.components.get(instance)
        if component is None:
            raise CannotCheck(f"the nets name {instance}, which is no component")
        return component[0]

    def direction(self, instance, pin):
        if instance is None:
            port = self.ports.get(pin)
            if port is None:
                raise CannotCheck(f"the nets name port {pin}, which PINS does not list")
            return port["direction"]
        master = self.master(instance)
        if master not in self.masters:
            raise CannotCheck(f"no LEF describes {master} of {instance}")
        if pin not in self.masters[master]["pins"]:
            raise CannotCheck(f"{master} of {instance} has no pin {pin}")
        return self.masters[master]["pins"][pin]["direction"]

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, ()):
            direction = self.direction(instance, pin)
            if (instance is None and direction == "INPUT") or (instance is not None and direction == "OUTPUT"):
                found.append((instance, pin))
        return found

    def pins_of(self, instance, direction):
        return [pin for pin, data in self.masters[self.master(instance)]["pins"].items()
                if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]

    def describe(self, instance, pin):
        if instance is None:
            return f"port {pin}"
        return f"{instance} pin {pin} ({self.master(instance)})"

    def trace_back(self, net, passes, accept):
        """Walk from a net to its source through the given cells; returns the source and a reason if refused."""
        visited = set()
        while net not in visited:
            visited.add(net)
            sources = self.drivers(net)
            if len(sources) != 1:
                return None, f"net {net} has {len(sources)} drivers"
            instance, pin = sources[0]
            if accept(instance, pin):
                return sources[0], None
            if instance is None:
                return sources[0], f"reaches {self.describe(instance, pin)}"
            master = self.master(instance)
            if not master.startswith(passes):
                return sources[0], f"reaches {self.describe(instance, pin)}"
            inputs = ["CLK"] if master.startswith(CLOCK_GATES) else self.pins_of(instance, "INPUT")
            if len(inputs) != 1:
                return sources[0], f"reaches {self.describe(instance, pin)}"
            net = self.pin_net.get((instance, inputs[0]))
            if net is None:
                return sources[0], f"reaches {self.describe(instance, inputs[0])}, which is not connected"
        return None, f"loops at net {net}"

    def trace_forward(self, net):
        """Loads of a net, through buffers and inverters; a load that is not a buffer ends the walk."""
        loads, todo, visited = [], [net], set()
        while todo:
            current = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in self.nets.get(current, ()):
                if instance is None:
                    loads.append((None, pin))
                    continue
                if self.direction(instance, pin) != "INPUT":
                    continue
                if self.master(instance).startswith(SCAN_PASSES):
                    outputs = [self.pin_net.get((instance, output)) for output in self.pins_of(instance, "OUTPUT")]
                    todo += [output for output in outputs if output]
                    if not any(outputs):
                        loads.append((instance, pin))
                else:
                    loads.append((instance, pin))
        return loads


def read_used(paths, failures):
    """Spares that metal-only changes joined to the logic, and the pins they left tied. A later
    change's row for a pin replaces an earlier one's."""
    used = {}
    for path in paths:
        found = 0
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames is None or not {"instance", "pin", "connection"} <= set(reader.fieldnames):
                raise CannotCheck(f"{path} needs the columns instance, pin and connection")
            for row in reader:
                if not SPARE.fullmatch(row["instance"]):
                    continue
                pins = used.setdefault(row["instance"], {})
                pins[row["pin"]] = row["connection"]
                found += 1
        if not found:
            raise CannotCheck(f"{path} lists no spare cell")
    return used


# RULES

def find_spares(layout, mix, groups, failures):
    found = defaultdict(set)
    cells = {}
    for name, (master, *_) in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.fullmatch(name)
        if not match:
            failures.append(("name", f"{name} does not follow spare_gNNN_KIND_I"))
            continue
        group, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if kind not in mix:
            failures.append(("name", f"{name} is of kind {kind}, which the mix does not list"))
            continue
        if master not in layout.masters:
            raise CannotCheck(f"no LEF describes {master} of spare {name}")
        if master != mix[kind]["cell"]:
            failures.append(("name", f"{name} is {master}, not {mix[kind]['cell']}"))
        if group >= groups:
            failures.append(("group", f"{name} lies in group {group:03d}, beyond the {groups} groups"))
        found[(group, kind)].add(index)
        cells[name] = {"group": group, "kind": kind, "tie": mix[kind]["tie"], "flop": mix[kind]["flop"]}
    return found, cells


def check_counts(mix, groups, found, failures):
    counts = Counter()
    for (group, kind), indices in found.items():
        counts[kind] += len(indices)
    for kind, entry in mix.items():
        expected = groups * entry["per_group"]
        if counts[kind] != expected:
            failures.append(("count", f"{counts[kind]} {kind} spares, expected {expected}"))
    present = {group for group, _ in found}
    complete = 0
    for group in range(groups):
        problems = []
        for kind, entry in mix.items():
            indices = found.get((group, kind), set())
            problems += [f"lacks {kind}_{index}" for index in range(entry["per_group"]) if index not in indices]
            problems += [f"has an extra {kind}_{index}" for index in sorted(indices) if index >= entry["per_group"]]
        if group not in present:
            failures.append(("group", f"group {group:03d} is missing"))
        elif problems:
            failures.append(("group", f"group {group:03d} {', '.join(problems)}"))
        else:
            complete += 1
    return counts, complete


def check_status(layout, cells, failures):
    for name in sorted(cells):
        if layout.components[name][1] != "FIXED":
            failures.append(("placement", f"{name} is not fixed"))


def tie_driven(layout, cells, net):
    sources = layout.drivers(net)
    return len(sources) == 1 and sources[0][0] in cells and cells[sources[0][0]]["tie"]


def check_ties(layout, cells, failures):
    for name in sorted(cells):
        if not cells[name]["tie"]:
            continue
        for output in layout.pins_of(name, "OUTPUT"):
            net = layout.pin_net.get((name, output))
            if net is None:
                continue
            for instance, pin in layout.nets[net]:
                if (instance, pin) == (name, output):
                    continue
                if instance not in cells or layout.direction(instance, pin) != "INPUT":
                    failures.append(("tie", f"{name} {output} drives {layout.describe(instance, pin)} on net {net}, "
                                             f"which is not a spare input"))


def check_used(layout, cells, used, failures):
    """A used spare has every input and output in the change, drives a load, and keeps each
    input that the change ties on its group's tie."""
    for name in sorted(used):
        if name not in cells:
            failures.append(("used", f"{name} is in the list of used spares but is no spare of the layout"))
            continue
        cell = cells[name]
        for pin in layout.pins_of(name, "INPUT"):
            if cell["flop"] and pin != "D":
                continue
            net = layout.pin_net.get((name, pin))
            if pin not in used[name]:
                failures.append(("used", f"{name} input {pin} is not in the list of used spares"))
            elif used[name][pin] == "tie" and not tie_driven(layout, cells, net):
                failures.append(("used", f"{name} input {pin} should stay tied, but is on net {net}"))
            elif used[name][pin] != "tie" and tie_driven(layout, cells, net):
                failures.append(("used", f"{name} input {pin} is still tied"))
        outputs = [pin for pin in layout.pins_of(name, "OUTPUT") if not (cell["flop"] and pin == "QN")]
        for pin in outputs:
            net = layout.pin_net.get((name, pin))
            others = [other for other in layout.nets.get(net, ()) if other != (name, pin)]
            if not others:
                failures.append(("used", f"{name} output {pin} drives nothing"))


def check_gates(layout, cells, failures, used=()):
    for name in sorted(cells):
        cell = cells[name]
        if cell["tie"] or name in used:
            continue
        for pin in layout.pins_of(name, "INPUT"):
            if cell["flop"] and pin in FLOP_PINS and pin != "D":
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                failures.append(("input", f"{name} input {pin} is not connected"))
            elif not tie_driven(layout, cells, net):
                sources = layout.drivers(net)
                source = ", ".join(layout.describe(*source) for source in sources) or "nothing"
                failures.append(("input", f"{name} input {pin} is on net {net}, driven by {source}, "
                                          f"not by a spare tie"))
        if cell["flop"]:
            continue
        for pin in layout.pins_of(name, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            others = [other for other in layout.nets.get(net, ()) if other != (name, pin)]
            if others:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                failures.append(("output", f"{name} output {pin} drives {layout.describe(*others[0])}{more} "
                                           f"on net {net}"))


def check_flops(layout, cells, failures, used=()):
    for name in sorted(cells):
        if not cells[name]["flop"]:
            continue
        nets = {pin: layout.pin_net.get((name, pin)) for pin in FLOP_PINS}
        for pin in ("CLK", "SE", "SI", "QN"):
            if nets[pin] is None:
                failures.append(("flop", f"{name} {pin} is not connected"))

        # CLOCK, SCAN ENABLE AND SCAN INPUT SOURCES
        # A change may move a used flop onto the clk_apb tree, and may take it out of the chains
        # with its scan input on the group's tie, as the design's synchronizer first stages are.
        change = used[name] if name in used else {}
        clocks = ("clk_adc", "clk_apb") if "CLK" in change else ("clk_adc",)
        unchained = change.get("SI") == "tie"
        if unchained:
            if not tie_driven(layout, cells, nets["SI"]):
                failures.append(("flop", f"{name} SI should be tied, but is on net {nets['SI']}"))
        rules = (
            ("CLK", CLOCK_PASSES, lambda instance, pin: instance is None and pin in clocks,
             " or ".join(f"port {clock}" for clock in clocks)),
            ("SE", ENABLE_PASSES, lambda instance, pin: instance is None and pin == "scan_en", "port scan_en"),
            ("SI", SCAN_PASSES,
             lambda instance, pin: (instance is None and pin.startswith("scan_in"))
             or (instance not in (None, name) and pin == "QN" and layout.master(instance).startswith(FLOPS)),
             "the QN of another scan flop or a scan_in port"),
        )
        for pin, passes, accept, goal in rules:
            if nets[pin] is None or (pin == "SI" and unchained):
                continue
            source, refused = layout.trace_back(nets[pin], passes, accept)
            if refused:
                failures.append(("flop", f"{name} {pin} {refused}, not {goal}"))

        # SCAN OUTPUT LOADS
        if nets["QN"] is None:
            continue
        scans = 0
        for instance, pin in layout.trace_forward(nets["QN"]):
            if (instance is None and pin.startswith("scan_out")) or \
                    (instance is not None and pin == "SI" and layout.master(instance).startswith(FLOPS)):
                scans += 1
            elif name in used:
                continue
            else:
                failures.append(("flop", f"{name} QN reaches {layout.describe(instance, pin)}, not a scan input"))
        if scans != (0 if unchained else 1):
            failures.append(("flop", f"{name} QN reaches {scans} scan inputs, not {'none' if unchained else 'exactly one'}"))


def check_function(layout, cells, failures, used=()):
    """Spare pins on a net with a function cell or a port, except the flop pins that join the clock and
    scan, and the pins of the spares that a change used."""
    by_kind = Counter()
    for net, connections in layout.nets.items():
        spare = [(instance, pin) for instance, pin in connections if instance in cells]
        if not spare:
            continue
        outside = [(instance, pin) for instance, pin in connections
                   if instance not in cells or (instance in used and used[instance].get(pin) != "tie")]
        if not outside:
            continue
        for instance, pin in spare:
            if instance in used:
                continue
            if cells[instance]["flop"] and pin in ("CLK", "SE", "SI", "QN"):
                continue
            by_kind[cells[instance]["kind"]] += 1
            failures.append(("function", f"{instance} {pin} shares net {net} with {layout.describe(*outside[0])}"))
    return by_kind


def check_inputs(layout, failures):
    """Every input pin of every cell on a net with one driver, so that no change leaves a gate floating."""
    for name, component in sorted(layout.components.items()):
        master = layout.masters.get(component[0])
        if master is None:
            raise CannotCheck(f"no LEF describes {component[0]} of {name}")
        for pin, data in master["pins"].items():
            if data["direction"] != "INPUT" or data["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            if net is None:
                failures.append(("floating", f"{name} input {pin} ({component[0]}) is not connected"))
                continue
            sources = layout.drivers(net)
            if len(sources) != 1:
                failures.append(("floating", f"{name} input {pin} ({component[0]}) is on net {net} "
                                             f"with {len(sources)} drivers"))


# REACH

def centre(component, masters, units):
    master, _, origin, orient, _ = component
    if masters[master]["size"] is None:
        raise CannotCheck(f"the LEF of {master} gives no SIZE")
    width, height = masters[master]["size"]
    if orient not in HORIZONTAL:
        width, height = height, width
    return origin[0] / units + width / 2, origin[1] / units + height / 2


def samples(design, masters, sites):
    """Sample x positions of each row centre: the rows less the blocks and their halos."""
    units = design["units"]
    blocks = []
    for master, _, origin, orient, halo in design["components"].values():
        if origin is None or masters.get(master, {}).get("class") != "BLOCK":
            continue
        if masters[master]["size"] is None:
            raise CannotCheck(f"the LEF of {master} gives no SIZE")
        width, height = masters[master]["size"]
        if orient not in HORIZONTAL:
            width, height = height, width
        left, bottom, right, top = (value / units for value in halo or (0, 0, 0, 0))
        x, y = origin[0] / units, origin[1] / units
        blocks.append((x - left, y - bottom, x + width + right, y + height + top))

    die_left = design["die"][0] / units
    rows = defaultdict(set)
    for site, x, y, orient, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotCheck(f"no LEF describes site {site}")
        width, height = sites[site]
        if orient not in HORIZONTAL:
            width, height = height, width
        left, bottom = x / units, y / units
        right = left + (across - 1) * step_x / units + width
        for level in range(up):
            middle = bottom + level * step_y / units + height / 2
            spans = [(left, right)]
            for block in blocks:
                if block[1] < middle < block[3]:
                    pieces = [((start, min(end, block[0])), (max(start, block[2]), end)) for start, end in spans]
                    spans = [(start, end) for pair in pieces for start, end in pair if start < end]
            for start, end in spans:
                first = math.ceil((start - die_left) / STEP_UM - 0.5)
                last = math.floor((end - die_left) / STEP_UM - 0.5)
                rows[round(middle, 4)].update(range(first, last + 1))
    return {middle: [die_left + (index + 0.5) * STEP_UM for index in sorted(indices)]
            for middle, indices in rows.items() if indices}


def nearest(points, middle, xs):
    """Squared distance from each x of a row to the nearest point (lower envelope of parabolas)."""
    vertices, offsets = [], []
    for x, y in points:
        offset = (y - middle) ** 2
        if vertices and vertices[-1] == x:
            offsets[-1] = min(offsets[-1], offset)
        else:
            vertices.append(x)
            offsets.append(offset)
    hull, starts = [0], [-math.inf]
    for index in range(1, len(vertices)):
        while True:
            last = hull[-1]
            crossing = ((offsets[index] + vertices[index] ** 2) - (offsets[last] + vertices[last] ** 2)) / \
                       (2 * (vertices[index] - vertices[last]))
            if crossing > starts[-1]:
                break
            hull.pop()
            starts.pop()
        hull.append(index)
        starts.append(crossing)
    squares = []
    position = 0
    for x in xs:
        while position + 1 < len(hull) and starts[position + 1] < x:
            position += 1
        vertex = hull[position]
        squares.append((x - vertices[vertex]) ** 2 + offsets[vertex])
    return squares


def reach(rows, points):
    points = sorted(points)
    worst, where, total, count = -1.0, None, 0.0, 0
    for middle, xs in rows.items():
        for x, square in zip(xs, nearest(points, middle, xs)):
            distance = math.sqrt(square)
            total += distance
            count += 1
            if distance > worst:
                worst, where = distance, (x, middle)
    return worst, where, total / count


# REPORT

def check(arguments):
    masters, sites = read_lefs(lef_paths(arguments.lef))
    mix = read_mix(arguments.mix, masters)
    groups, limit = read_plan_settings(arguments.settings)
    design = read_def(arguments.def_path)
    layout = Layout(design, masters)
    failures = []

    found, cells = find_spares(layout, mix, groups, failures)
    counts, complete = check_counts(mix, groups, found, failures)
    used = read_used(arguments.used, failures) if arguments.used else {}
    check_status(layout, cells, failures)
    check_ties(layout, cells, failures)
    check_used(layout, cells, used, failures)
    check_gates(layout, cells, failures, used)
    check_flops(layout, cells, failures, used)
    by_kind = check_function(layout, cells, failures, used)
    check_inputs(layout, failures)

    # REACH OVER THE STANDARD-CELL AREA
    rows = samples(design, masters, sites)
    if not rows:
        raise CannotCheck("the rows leave no standard-cell area to sample")
    # After a change the reach is that of the spares left for the next one.
    placed = {name: centre(layout.components[name], masters, design["units"])
              for name in cells if layout.components[name][2] is not None and name not in used}
    measured = {}
    if placed:
        measured["all"] = reach(rows, placed.values())
        if measured["all"][0] > limit:
            worst, (x, y), _ = measured["all"]
            failures.append(("reach", f"reach {worst:.2f} um at ({x:.2f}, {y:.3f}) exceeds spare_reach {limit:g} um"))
        for kind in mix:
            points = [point for name, point in placed.items() if cells[name]["kind"] == kind]
            if points:
                measured[kind] = reach(rows, points)
    else:
        failures.append(("reach", "no placed spare cells to measure the reach from"))
    used_kinds = Counter(cells[name]["kind"] for name in used if name in cells)
    return (failures, mix, groups, limit, counts, complete, by_kind, measured, sum(len(xs) for xs in rows.values()),
            used_kinds)


def main():
    parser = argparse.ArgumentParser(prog="spare_check.py")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--mix", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", nargs="+", help="connections of metal-only changes, in order, naming the spares they used")
    arguments = parser.parse_args()
    try:
        failures, mix, groups, limit, counts, complete, by_kind, measured, sampled, used_kinds = check(arguments)
    except (CannotCheck, OSError, ValueError, KeyError) as error:
        print(f"spare_check: cannot check: {error}")
        sys.exit(2)

    # FAILURES BY RULE
    listed = Counter()
    for rule, failure in failures:
        listed[rule] += 1
        if listed[rule] <= LISTED:
            print(f"spare_check: FAIL {failure}")
    for rule, count in listed.items():
        if count > LISTED:
            print(f"spare_check: FAIL {count - LISTED} more {rule} failures not listed")
    if by_kind:
        print("spare_check: spare pins on function nets by kind: "
              + ", ".join(f"{kind} {count}" for kind, count in sorted(by_kind.items())))

    # SUMMARY
    print(f"spare_check: {'kind':<8} {'cell':<22} {'expected':>8} {'found':>6} {'used':>5} {'kind reach':>10}")
    for kind, entry in mix.items():
        worst = f"{measured[kind][0]:.2f}" if kind in measured else "-"
        expected = groups * entry["per_group"]
        print(f"spare_check: {kind:<8} {entry['cell']:<22} {expected:>8} {counts[kind]:>6} {used_kinds[kind]:>5} "
              f"{worst:>10}")
    print(f"spare_check: groups {complete} of {groups} complete")
    if "all" in measured:
        worst, (x, y), mean = measured["all"]
        print(f"spare_check: reach worst {worst:.2f} um at ({x:.2f}, {y:.3f}), mean {mean:.2f} um "
              f"over {sampled} samples, limit {limit:g} um")
    if failures:
        print(f"spare_check: FAIL ({len(failures)} problems)")
        sys.exit(1)
    left = sum(counts.values()) - sum(used_kinds.values())
    print(f"spare_check: PASS {sum(counts.values())} spares in {groups} groups, {sum(used_kinds.values())} used "
          f"and {left} left, every rule met, reach {measured['all'][0]:.2f} um of {limit:g} um")


if __name__ == "__main__":
    main()
