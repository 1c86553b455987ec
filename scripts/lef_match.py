#!/usr/bin/env python3
import re
import sys

from layout_files import CannotCheck

TOLERANCE = 0.0005                     # um, half a DEF unit
MACRO_FIELDS = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN")
PIN_FIELDS = ("DIRECTION", "USE", "SHAPE")
SUPPLY = ("POWER", "GROUND")
LISTED = 20


def value(word):
    try:
        return float(word)
    except ValueError:
        return word


def take(stream, where):
    word = next(stream, None)
    if word is None:
        raise CannotCheck(f"the file ends inside {where}")
    return word


def rest(stream, where):
    words = []
    while (word := take(stream, where)) != ";":
        words.append(value(word))
    return tuple(words)


def read_port(stream, where):
    layer = None
    shapes = []
    while (word := take(stream, where)) != "END":
        words = rest(stream, where)
        numbers = all(isinstance(number, float) for number in words)
        if word == "LAYER" and len(words) == 1:
            layer = words[0]
        elif word == "RECT" and layer and numbers and len(words) == 4:
            left, bottom, right, top = words
            shapes.append((layer, word, min(left, right), min(bottom, top), max(left, right), max(bottom, top)))
        elif word == "POLYGON" and layer and numbers and len(words) >= 6 and len(words) % 2 == 0:
            shapes.append((layer, word) + words)
        else:
            raise CannotCheck(f"cannot read '{word} {show(words)}' in a PORT of {where}")
    if not shapes:
        raise CannotCheck(f"a PORT of {where} has no shapes")
    return shapes


def read_pin(stream, name):
    pin = {field: None for field in PIN_FIELDS}
    pin.update(ports=0, shapes=[])
    where = f"PIN {name}"
    while (word := take(stream, where)) != "END":
        if word == "PORT":
            pin["ports"] += 1
            pin["shapes"] += read_port(stream, where)
        elif word in PIN_FIELDS:
            pin[word] = rest(stream, where)
        else:
            raise CannotCheck(f"cannot read {word} in {where}")
    if take(stream, where) != name:
        raise CannotCheck(f"{where} does not end with END {name}")
    if not pin["ports"]:
        raise CannotCheck(f"{where} has no PORT")
    return pin


def read_macro(path):
    with open(path) as handle:
        words = re.sub(r"#.*", "", handle.read()).replace(";", " ; ").split()
    starts = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(starts) != 1:
        raise CannotCheck(f"{len(starts)} MACRO sections, not one")
    stream = iter(words[starts[0] + 1:])
    name = take(stream, "MACRO")
    macro = {"name": name, "fields": {}, "pins": {}, "obstructions": []}
    where = f"MACRO {name}"
    while (word := take(stream, where)) != "END":
        if word == "PIN":
            pin = take(stream, where)
            if pin in macro["pins"]:
                raise CannotCheck(f"PIN {pin} appears twice")
            macro["pins"][pin] = read_pin(stream, pin)
        elif word == "OBS":
            macro["obstructions"] += read_port(stream, "OBS")
        elif word in MACRO_FIELDS:
            macro["fields"][word] = rest(stream, where)
        else:
            raise CannotCheck(f"cannot read {word} in {where}")
    if take(stream, where) != name:
        raise CannotCheck(f"{where} does not end with END {name}")
    if words[-2:] != ["END", "LIBRARY"]:
        raise CannotCheck("no END LIBRARY at the end of the file")
    size = macro["fields"].get("SIZE")
    if [type(word) for word in size or ()] != [float, str, float]:
        raise CannotCheck(f"{where} has no SIZE W BY H")
    return macro


def close(first, second):
    if first is None or second is None or len(first) != len(second):
        return first == second
    return all(abs(one - other) <= TOLERANCE if isinstance(one, float) and isinstance(other, float) else one == other
               for one, other in zip(first, second))


def show(words):
    words = ("none",) if words is None else words
    return " ".join(f"{word:.10g}" if isinstance(word, float) else word for word in words)


def unmatched(shapes, others):
    left = list(others)
    missing = []
    for shape in shapes:
        match = next((other for other in left if close(shape, other)), None)
        if match is None:
            missing.append(shape)
        else:
            left.remove(match)
    return missing, left


def compare(reference, candidate):
    failures = []
    if reference["name"] != candidate["name"]:
        failures.append(f"MACRO {candidate['name']} is not {reference['name']}")
    for field in MACRO_FIELDS:
        old, new = reference["fields"].get(field), candidate["fields"].get(field)
        if not close(old, new):
            failures.append(f"{field} {show(new)}, reference {show(old)}")

    # PINS, SUPPLY PINS INCLUDED
    for name in sorted(reference["pins"].keys() | candidate["pins"].keys()):
        old, new = reference["pins"].get(name), candidate["pins"].get(name)
        if new is None or old is None:
            failures.append(f"{name}: pin not in {'candidate' if new is None else 'reference'}")
            continue
        for field in PIN_FIELDS:
            if not close(old[field], new[field]):
                failures.append(f"{name}: {field} {show(new[field])}, reference {show(old[field])}")
        if old["ports"] != new["ports"]:
            failures.append(f"{name}: {new['ports']} PORTs, reference {old['ports']}")
        missing, extra = unmatched(old["shapes"], new["shapes"])
        for shapes, side in ((missing, "candidate"), (extra, "reference")):
            for layer, kind, *coordinates in shapes:
                failures.append(f"{name}: {kind} on {layer} at {show(coordinates)} not in {side}")

    # OBSTRUCTIONS
    missing, extra = unmatched(reference["obstructions"], candidate["obstructions"])
    for shapes, side in ((missing, "candidate"), (extra, "reference")):
        for layer, kind, *coordinates in shapes:
            failures.append(f"OBS: {kind} on {layer} at {show(coordinates)} not in {side}")
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_match.py REFERENCE.lef CANDIDATE.lef")
    macros = []
    for path in sys.argv[1:]:
        try:
            macros.append(read_macro(path))
        except (CannotCheck, OSError, ValueError) as error:
            print(f"lef_match: cannot check: {path}: {error.strerror if isinstance(error, OSError) else error}")
            sys.exit(2)

    failures = compare(*macros)
    for failure in failures[:LISTED]:
        print(f"FAIL {failure}")
    if len(failures) > LISTED:
        print(f"FAIL {len(failures) - LISTED} more differences not listed")
    if failures:
        print(f"lef_match: FAIL {len(failures)} differences")
        sys.exit(1)
    pins = macros[1]["pins"].values()
    supply = sum(1 for pin in pins if pin["USE"] and pin["USE"][0] in SUPPLY)
    width, _, height = macros[1]["fields"]["SIZE"]
    print(f"lef_match: PASS {len(pins) - supply} pins, {supply} supply pins, {len(macros[1]['obstructions'])} obstructions, "
          f"size {width:.10g} x {height:.10g}")


if __name__ == "__main__":
    main()
