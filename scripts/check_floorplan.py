#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""
import csv
import glob
import os
import re
import sys
from collections import defaultdict

SETTINGS = "flow/settings.tcl"
UTILIZATION_RANGE = (0.50, 0.56)       # starting utilization of the outline
PLACED_UTILIZATION_MAX = 0.70
ASPECT_TOLERANCE = 0.03
MIN_CHANNEL = 5.0                      # um of rows on the SRAM pin side
MIN_CLOCK_GAP = 18.0                   # um between the west SRAMs
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    needed = ["utilization", "aspect_ratio", "sram_channel", "clock_gap", "west_sram_lanes",
              "east_sram_lanes", "signal_layers", "clock_layers", "scan_chains_adc",
              "scan_chains_apb", "pin_file", "sram_master", "rail_width"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise Failed(f"{path}: no setting for {', '.join(missing)}")
    return values


def read_lef_sizes(pattern):
    sizes, pins = {}, defaultdict(list)
    files = glob.glob(pattern)
    if not files:
        raise Failed(f"no LEF matches {pattern}")
    for path in files:
        macro = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pin = None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                pins[macro].append((pin, layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def statements(lines):
    """Joins the lines of one DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Failed(f"unfinished DEF statement: {' '.join(text)[:80]}")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "rows": [],
              "special_layers": set()}
    section, body = None, []
    units = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section, body = None, []
            else:
                body.append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS", "GROUPS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4] if len(numbers) == 4 else [min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])]
        elif words[0] == "ROW":
            design["rows"].append(line)
    if section:
        raise Failed(f"{path}: section {section} has no END")
    if not units or "die" not in design:
        raise Failed(f"{path}: no UNITS or DIEAREA")
    design["units"] = units
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.split()
        if words[0] != "-":
            raise Failed(f"DEF {section}: cannot read '{statement[:80]}'")
        name = words[1]
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][name] = (words[2], match.group(1), float(match.group(2)), float(match.group(3)), match.group(4)) if match else (words[2], None, 0, 0, None)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+)", statement)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            design["pins"][name] = (layer.group(1) if layer else None,
                                    (float(place.group(2)), float(place.group(3))) if place else None,
                                    use.group(1) if use else "SIGNAL")
            if use and use.group(1) in ("POWER", "GROUND") and layer:
                design["special_layers"].add(("pin", layer.group(1)))
        elif section == "NETS":
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
        elif section == "REGIONS":
            numbers = [float(n) for n in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for n in n]
            design["regions"][name] = [numbers[i:i + 4] for i in range(0, len(numbers), 4)]
        elif section == "GROUPS":
            region = re.search(r"\+ REGION (\S+)", statement)
            design["groups"][name] = region.group(1) if region else None
        elif section == "SPECIALNETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
                design["special_layers"].add(("wire", layer))


def check(def_path, settings_path=SETTINGS):
    failures = []

    def expect(condition, message):
        if not condition:
            failures.append(message)

    settings = read_settings(settings_path)
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    sizes, macro_pins = read_lef_sizes(os.path.join(kit, "*.lef"))
    design = read_def(def_path)
    unit = design["units"]
    die = [value / unit for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]

    # OUTLINE AND UTILIZATION
    aspect = float(settings["aspect_ratio"])
    expect(abs(height / width - aspect) <= ASPECT_TOLERANCE * aspect,
           f"outline {width:.2f} x {height:.2f} um is not 1:{aspect}")
    target = float(settings["utilization"])
    expect(UTILIZATION_RANGE[0] <= target <= UTILIZATION_RANGE[1], f"starting utilization {target} outside {UTILIZATION_RANGE}")
    cell_area = macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, status, x, y, orient) in design["components"].items():
        if master not in sizes:
            raise Failed(f"no LEF size for {master} of {name}")
        w, h = sizes[master]
        if status is None:
            failures.append(f"{name} is not placed")
            continue
        if master == settings["sram_master"]:
            macros[name] = (x / unit, y / unit, w, h, orient, status)
            macro_area += w * h
        else:
            cells.append((name, master, x / unit, y / unit, w, h))
            if not master.startswith("TAPCELL"):
                cell_area += w * h
    placed = (cell_area + macro_area) / (width * height)
    expect(placed <= PLACED_UTILIZATION_MAX, f"placed utilization {placed:.1%} over {PLACED_UTILIZATION_MAX:.0%}")
    expect(len(macros) == 4, f"{len(macros)} SRAMs, not 4")

    # SRAMS
    lanes = {}
    west = {int(lane) for lane in settings["west_sram_lanes"].split()}
    for name, (x, y, w, h, orient, status) in macros.items():
        match = re.search(r"g_lane\\?\[(\d)\\?\]", name)
        if not match:
            failures.append(f"SRAM {name} belongs to no lane")
            continue
        lane = int(match.group(1))
        lanes[lane] = (x, y, w, h)
        expect(status in ("FIXED", "FIRM"), f"SRAM of lane {lane} is {status}, not fixed")
        if lane in west:
            expect(abs(x - die[0]) < 1e-6, f"SRAM of lane {lane} is not flush with the west edge")
            expect(orient == "FN", f"SRAM of lane {lane} is {orient}, not mirrored (MY) with its pins to the east")
        else:
            expect(abs(x + w - die[2]) < 1e-6, f"SRAM of lane {lane} is not flush with the east edge")
            expect(orient == "N", f"SRAM of lane {lane} is {orient}, not R0 with its pins to the west")
    pin_edges = {round(rect[2], 3) for rect in macro_pins[settings["sram_master"]]}
    expect(pin_edges == {0.0}, f"{settings['sram_master']} has signal pins off its left edge: {sorted(pin_edges)}")
    west_spans = sorted((lanes[lane][1], lanes[lane][1] + lanes[lane][3]) for lane in west if lane in lanes)
    gap = west_spans[1][0] - west_spans[0][1] if len(west_spans) == 2 else 0.0
    expect(gap >= MIN_CLOCK_GAP, f"the west SRAMs leave {gap:.2f} um between them, under {MIN_CLOCK_GAP}")

    # KEEP-OUTS AND CHANNELS
    channel = float(settings["sram_channel"])
    expect(channel >= MIN_CHANNEL, f"SRAM channel of {channel} um is under {MIN_CHANNEL}")
    for lane, (x, y, w, h) in lanes.items():
        for name, master, cx, cy, cw, ch in cells:
            if cx < x + w and x < cx + cw and cy < y + h and y < cy + ch:
                failures.append(f"{name} overlaps the SRAM of lane {lane}")
                break
        side_x = x + w if lane in west else x - channel
        rows = 0
        for row in design["rows"]:
            numbers = [float(n) for n in re.findall(r" (-?\d+)", row)]
            row_x, row_y, count, step = numbers[0] / unit, numbers[1] / unit, numbers[2], numbers[4] / unit
            if y <= row_y < y + h and row_x <= side_x + channel and row_x + count * step >= side_x:
                rows += 1
        expect(rows >= int(h / 0.27) - 2, f"the channel of lane {lane} has {rows} rows beside the SRAM")

    # PINS
    with open(settings["pin_file"]) as handle:
        order = list(csv.DictReader(handle))
    if not order or set(order[0]) != {"port", "edge", "layer", "anchor", "offset_um"}:
        raise Failed(f"{settings['pin_file']}: unexpected columns")
    regions = {name: boxes for name, boxes in design["regions"].items()}
    spans = {}
    for lane in range(4):
        boxes = regions.get(f"lane{lane}")
        if not boxes:
            raise Failed(f"no region for lane {lane} in {def_path}")
        spans[lane] = (min(box[0] for box in boxes) / unit, max(box[2] for box in boxes) / unit)
    positions = {}
    for row in order:
        port = row["port"]
        if port not in design["pins"]:
            failures.append(f"{port} is not a pin of the layout")
            continue
        layer, place, _ = design["pins"][port]
        if place is None:
            failures.append(f"{port} is not placed")
            continue
        x, y = place[0] / unit, place[1] / unit
        positions[port] = (x, y)
        edge = {"S": abs(y - die[1]) < 1.0, "N": abs(y - die[3]) < 1.0,
                "W": abs(x - die[0]) < 1.0, "E": abs(x - die[2]) < 1.0}
        expect(edge.get(row["edge"], False), f"{port} at ({x:.3f}, {y:.3f}) is not on the {row['edge']} edge")
        expect(layer == row["layer"], f"{port} is on {layer}, not {row['layer']}")
        expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(SIGNAL_TOP), f"{port} is on {layer}, above {SIGNAL_TOP}")
        lane_anchor = re.match(r"lane(\d)$", row["anchor"])
        if lane_anchor:
            low, high = spans[int(lane_anchor.group(1))]
            expect(low <= x <= high, f"{port} at x {x:.3f} is outside the column of lane {lane_anchor.group(1)}")
        if row["edge"] == "W":
            for low, high in west_spans:
                expect(not low < y < high, f"{port} at y {y:.3f} lies on a west SRAM")
    expect(len(positions) == len([p for p in design["pins"].values() if p[2] == "SIGNAL"]),
           "the pin-order file does not list every signal pin")
    for lane in range(4):
        for bit in range(16):
            raw, dout = f"raw_{lane}[{bit}]", f"dout_{lane}[{bit}]"
            if raw in positions and dout in positions:
                expect(abs(positions[raw][0] - positions[dout][0]) < 1e-6,
                       f"{raw} at x {positions[raw][0]:.3f} and {dout} at x {positions[dout][0]:.3f} do not line up")
        xs = [positions[f"raw_{lane}[{bit}]"][0] for bit in range(16) if f"raw_{lane}[{bit}]" in positions]
        expect(xs == sorted(xs), f"raw_{lane} bits are not in order from west to east")
    if "clk_adc" in positions and len(west_spans) == 2:
        expect(west_spans[0][1] < positions["clk_adc"][1] < west_spans[1][0], "clk_adc does not enter in the west SRAM gap")

    # ROUTING LAYERS
    signal = settings["signal_layers"].split("-")
    clock = settings["clock_layers"].split("-")
    expect(LAYER_ORDER.index(signal[1]) <= LAYER_ORDER.index(SIGNAL_TOP), f"signals may use {signal[1]}, above {SIGNAL_TOP}")
    expect(LAYER_ORDER.index(clock[1]) <= LAYER_ORDER.index(SIGNAL_TOP), f"clocks may use {clock[1]}, above {SIGNAL_TOP}")
    supply_pins = {layer for kind, layer in design["special_layers"] if kind == "pin"}
    supply_wires = {layer for kind, layer in design["special_layers"] if kind == "wire"}
    expect(supply_pins == {"M9"}, f"supply pins are on {sorted(supply_pins)}, not M9")
    expect(SUPPLY_LAYERS <= supply_wires, f"the grid has no straps on {sorted(SUPPLY_LAYERS - supply_wires)}")

    # SCAN CHAINS
    failures += check_chains(design, settings)
    return failures


def check_chains(design, settings):
    failures = []
    masters = {name: entry[0] for name, entry in design["components"].items()}
    driver, loads = {}, defaultdict(list)
    outputs = {"QN", "Y", "GCLK", "H", "L"}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin in outputs and inst != "PIN":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def clock_root(net):
        for _ in range(64):
            ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            inst, _ = driver[net]
            master = masters[inst]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif re.match(r"(BUF|INV|HB|CKINV)", master):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def through_buffers(net):
        """The scan inputs and output ports that a net reaches through buffers and inverters."""
        flops, ports, todo = [], [], [net]
        for _ in range(256):
            if not todo:
                break
            current = todo.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", masters[inst]):
                    todo.append(net_of.get((inst, "Y")))
        return flops, ports

    expected = int(settings["scan_chains_adc"]) + int(settings["scan_chains_apb"])
    roots = defaultdict(int)
    seen = set()
    for index in range(expected):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            failures.append(f"scan_in[{index}] drives nothing")
            continue
        chain, clocks = [], set()
        while True:
            flops, ends = through_buffers(net)
            if len(flops) != 1:
                break
            flop = flops[0]
            if flop in seen:
                failures.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            clocks.add(clock_root(net_of.get((flop, "CLK"))))
            net = net_of.get((flop, "QN"))
        if flops or ends != [f"scan_out[{index}]"]:
            failures.append(f"chain {index} ends at {ends or flops or 'nothing'} after {len(chain)} flops")
        if len(clocks) != 1 or None in clocks:
            failures.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        else:
            roots[clocks.pop()] += 1
        if chain and re.search(r"stage1_q", plain(chain[-1])):
            failures.append(f"chain {index} ends on the synchronizer stage {plain(chain[-1])}")
        for flop in chain:
            if re.search(r"stage1_q", plain(flop)):
                failures.append(f"chain {index} runs through the synchronizer stage {plain(flop)}")
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    if scan_flops - seen:
        failures.append(f"{len(scan_flops - seen)} scan flops are on no chain, such as {plain(sorted(scan_flops - seen)[0])}")
    wanted = {"clk_adc": int(settings["scan_chains_adc"]), "clk_apb": int(settings["scan_chains_apb"])}
    if dict(roots) != wanted:
        failures.append(f"chains by clock are {dict(roots)}, not {wanted}")
    return failures


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.def")
    try:
        failures = check(sys.argv[1])
    except (Failed, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_floorplan: cannot check: {error}")
        sys.exit(2)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan: outline, SRAMs, channels, pins, layers and scan chains pass")


if __name__ == "__main__":
    main()
