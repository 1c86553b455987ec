#!/usr/bin/env python3
import csv
import re
import sys

from layout_files import CannotCheck, read_def, read_masters, read_settings

SETTINGS = "flow/settings.tcl"
LANES = 4
SAMPLE_BITS = 16
DITHER_BITS = 5
EXACT = 0.0015                         # um, within one DEF unit and rounding


def nearest_track(tracks, position):
    start, count, step = tracks
    index = min(max(round((position - start) / step), 0), count - 1)
    return start + index * step


def check(def_path):
    settings = read_settings(SETTINGS, ["pin_file", "pin_length", "sram_master", "sram_halo_x", "sram_channel"])
    library = read_masters()
    design = read_def(def_path, ("PINS",))
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    sram = library.get(settings["sram_master"])
    if not sram or not sram["size"]:
        raise CannotCheck(f"no LEF size for {settings['sram_master']}")

    # LANE COLUMNS
    strip = sram["size"][0] + float(settings["sram_halo_x"]) + float(settings["sram_channel"])
    column = (width - 2 * strip) / LANES
    anchors = {"center": die[0] + width / 2, "middle": die[1] + height / 2, "north": die[3]}
    spans = {}
    for lane in range(LANES):
        spans[lane] = (die[0] + strip + lane * column, die[0] + strip + (lane + 1) * column)
        anchors[f"lane{lane}"] = sum(spans[lane]) / 2

    with open(settings["pin_file"]) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or list(rows[0]) != ["port", "edge", "layer", "anchor", "offset_um"]:
        raise CannotCheck(f"{settings['pin_file']} has no pin rows under the expected header")

    failures = []
    positions = {}
    half = float(settings["pin_length"]) / 2

    # EVERY PIN WHERE THE FILE SAYS
    for row in rows:
        port, edge, layer = row["port"], row["edge"], row["layer"]
        if row["anchor"] not in anchors or edge not in "NSEW" or len(edge) != 1:
            raise CannotCheck(f"{settings['pin_file']}: cannot read {row}")
        if port in positions:
            failures.append(f"{port} is listed twice")
            continue
        pin = design["pins"].get(port)
        if pin is None or pin["location"] is None:
            failures.append(f"{port} is not a placed pin of the layout")
            continue
        x, y = pin["location"]
        positions[port] = (edge, x, y)
        axis, along = ("X", x) if edge in "NS" else ("Y", y)
        tracks = design["tracks"].get((axis, layer))
        if tracks is None:
            raise CannotCheck(f"the layout has no {axis} tracks on {layer}")
        wanted = nearest_track(tracks, anchors[row["anchor"]] + float(row["offset_um"]))
        if pin["layer"] != layer:
            failures.append(f"{port} is on {pin['layer']}, not {layer}")
        if abs(along - wanted) > EXACT:
            failures.append(f"{port} is at {axis.lower()} {along:.3f}, not {wanted:.3f}")
        across = {"S": y - die[1], "N": die[3] - y, "W": x - die[0], "E": die[2] - x}[edge]
        if abs(across - half) > EXACT:
            failures.append(f"{port} does not reach the {edge} edge ({across:.3f} um from it)")
    signals = {name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for port in sorted(signals - {row["port"] for row in rows}):
        failures.append(f"{port} has no row in {settings['pin_file']}")

    # MATCHED SAMPLE PINS
    pitches = []
    for lane in range(LANES):
        for name, edge, bits in ((f"raw_{lane}", "S", SAMPLE_BITS), (f"dout_{lane}", "N", SAMPLE_BITS),
                                 (f"dith_{lane}", "S", DITHER_BITS)):
            missing = [bit for bit in range(bits) if f"{name}[{bit}]" not in positions]
            if missing:
                failures.append(f"{name} has no placed bits {missing}")
                continue
            sides = {positions[f"{name}[{bit}]"][0] for bit in range(bits)}
            if sides != {edge}:
                failures.append(f"{name} is on the {''.join(sorted(sides))} edge, not {edge}")
            xs = [positions[f"{name}[{bit}]"][1] for bit in range(bits)]
            if not all(low < high for low, high in zip(xs, xs[1:])):
                failures.append(f"{name} bits are not in order from west to east")
            low, high = spans[lane]
            outside = [bit for bit, x in enumerate(xs) if not low <= x <= high]
            if outside:
                failures.append(f"{name} bits {outside} lie outside the span of lane {lane} ({low:.3f} to {high:.3f})")
        for bit in range(SAMPLE_BITS):
            raw, dout = f"raw_{lane}[{bit}]", f"dout_{lane}[{bit}]"
            if raw in positions and dout in positions and abs(positions[raw][1] - positions[dout][1]) > EXACT:
                failures.append(f"{raw} at x {positions[raw][1]:.3f} and {dout} at x {positions[dout][1]:.3f} differ")
            previous = f"raw_{lane - 1}[{bit}]"
            if lane and raw in positions and previous in positions:
                pitches.append(positions[raw][1] - positions[previous][1])
    return failures, len(positions), pitches


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_match.py FINAL.def")
    try:
        failures, placed, pitches = check(sys.argv[1])
    except (CannotCheck, OSError, ValueError, KeyError) as error:
        print(f"pin_match: cannot check: {error}")
        sys.exit(2)
    for failure in failures:
        print(f"FAIL {failure}")
    pitch = f"{min(pitches):.3f} to {max(pitches):.3f} um" if pitches else "unknown"
    verdict = "FAIL" if failures else "PASS"
    print(f"pin_match: {verdict} {placed} pins checked against the pin-order file, {len(failures)} failures, "
          f"lane pitch {pitch}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
