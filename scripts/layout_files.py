import glob
import os
import re

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")


class CannotCheck(Exception):
    pass


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    missing = [name for name in names if name not in values]
    if missing:
        raise CannotCheck(f"{path} sets no {', '.join(missing)}")
    return values


def read_masters(pattern=os.path.join(KIT, "lef", "*.lef")):
    """Size, class and signal pins of every LEF macro."""
    masters = {}
    paths = glob.glob(pattern)
    if not paths:
        raise CannotCheck(f"no LEF matches {pattern}")
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    masters[macro] = {"size": None, "class": None, "signals": set()}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[macro]["signals"].add(pin)
                elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                    masters[macro]["signals"].discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return masters


def read_netlist(path):
    """(master, instance) of every cell in a flat Verilog netlist."""
    cells = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in keywords:
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    if not cells:
        raise CannotCheck(f"{path} holds no cells")
    return cells


def statements(handle, section):
    """Statements of one DEF section, each joined up to its ';'."""
    text = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(f"END {section}"):
            if text:
                raise CannotCheck(f"unfinished statement in {section}: {' '.join(text)[:80]}")
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise CannotCheck(f"section {section} has no END")


def read_def(path, sections=("COMPONENTS", "PINS")):
    """Die, units, components and pins of a DEF; other sections are skipped."""
    design = {"components": {}, "pins": {}, "tracks": {}, "die": None, "units": None, "seen": set()}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                start, count, step = float(words[2]), int(words[4]), float(words[6])
                design["tracks"][(words[1], words[8])] = (start, count, step)
            elif words[0] in sections:
                design["seen"].add(words[0])
                for statement in statements(handle, words[0]):
                    parse(design, words[0], statement)
    if design["units"] is None or design["die"] is None:
        raise CannotCheck(f"{path} has no UNITS or DIEAREA")
    missing = set(sections) - design["seen"]
    if missing:
        raise CannotCheck(f"{path} has no {', '.join(sorted(missing))} section")
    unit = design["units"]
    design["die"] = tuple(value / unit for value in design["die"])
    design["tracks"] = {key: (start / unit, count, step / unit) for key, (start, count, step) in design["tracks"].items()}
    return design


def parse(design, section, statement):
    words = statement.split()
    if words[0] != "-":
        raise CannotCheck(f"cannot read {section} statement '{statement[:80]}'")
    unit = design["units"]
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else None,
            "origin": (float(place.group(2)) / unit, float(place.group(3)) / unit) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        use = re.search(r"\+ USE (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "location": None}
        if layer:
            pin["layer"] = layer.group(1)
        if place:
            pin["location"] = (float(place.group(2)) / unit, float(place.group(3)) / unit)
        design["pins"][words[1]] = pin
