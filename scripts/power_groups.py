#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import defaultdict

import numpy

SRAM_MASTER = "fakeram_256x64"
MACRO_MW = 4.0
CLOCKS = ("clk_adc", "clk_apb")
GATED_BELOW = 0.95                       # clocked share under which a group counts as gated
TOLERANCE_MW = 0.001
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|sram_clock_|clk_\w+_trunk)")
LAYOUT_BUFFER_NAME = re.compile(r"^(hold|rebuffer|input|output|load_slew|port_buffer|split|wire)\d")
FLOP_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
APB_UNITS = ("u_apb_slave", "u_apb_cdc", "u_rst_apb")


class CannotReport(Exception):
    pass


class TotalsDiffer(Exception):
    pass


# INPUTS
def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    instances = []
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            raise CannotReport(f"{path}: the first line is not the header {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise CannotReport(f"{path}:{number}: cannot read '{line.strip()[:120]}'")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise CannotReport(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
            instances.append({"name": fields[0], "master": fields[1], "internal": internal,
                              "switching": switching, "leakage": leakage, "total": total})
    if not instances:
        raise CannotReport(f"{path} holds no instance")
    return instances


def read_activity(folder):
    """Toggles per second of every pin, named as in the power table with '.' before the pin."""
    path = os.path.join(folder, "activity", "activity.tcl")
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            # The file ends with the loop that applies the settings; it is passed over whole.
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                continue
            if not text:
                continue
            match = setting.match(text)
            try:
                if not match:
                    raise ValueError
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                raise CannotReport(f"{path}:{number}: cannot read '{text[:120]}'")
    if depth:
        raise CannotReport(f"{path}: the closing loop is cut short")
    for clock in CLOCKS:
        if not activity.get(clock):
            raise CannotReport(f"{path} gives no activity for {clock}")
    return activity


def read_report_total(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        try:
            return float(json.load(handle)["figures"]["power_mw"])
        except (ValueError, KeyError, TypeError):
            raise CannotReport(f"{path} gives no figures.power_mw")


def clock_pin_energy(folder, master):
    """Energy of one rise and one fall at the macro's clock pin, in joules, from its view."""
    paths = sorted(glob.glob(os.path.join(folder, "power", "*.lib")))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        if not re.search(rf"\b(library|cell)\s*\(\s*\"?{master}\"?\s*\)", text):
            continue
        volts = re.search(r'voltage_unit\s*:\s*"?1(m?)V"?', text)
        farads = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.IGNORECASE)
        pin = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*clock\s*:\s*true\s*;", text)
        if not (volts and farads and pin):
            raise CannotReport(f"{path}: no voltage or capacitance unit or clock pin")
        body = text[pin.end():]
        energies = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(rf"{kind}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]*)\"", body)
            if not table:
                raise CannotReport(f"{path}: no {kind} at clock pin {pin.group(1)}")
            values = {float(value) for value in table.group(1).split(",")}
            if len(values) != 1:
                raise CannotReport(f"{path}: the {kind} of clock pin {pin.group(1)} depends on slew")
            energies.append(values.pop())
        scale = (1e-3 if volts.group(1) else 1.0) ** 2 * (1e-12 if farads.group(1).lower() == "pf" else 1e-15)
        return pin.group(1), [energy * scale for energy in energies]
    raise CannotReport(f"no view of {master} in {os.path.join(folder, 'power')}")


# CLASSES AND UNITS
def base_name(name):
    return name.rsplit(".", 1)[-1]


def cell_class(instance, sram_master):
    name, master = instance["name"], instance["master"]
    if master == sram_master:
        return "sram"
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if name.startswith("spare_"):
        return "spare"
    if CLOCK_TREE_NAME.match(base_name(name)) or master.startswith("ICG"):
        return "clock"
    if FLOP_MASTER.match(master):
        return "register"
    return "logic"


def unit_of(instance, kind):
    name = instance["name"]
    if kind in ("sram", "physical", "spare", "clock"):
        return {"sram": "capture SRAMs (typical view)", "physical": "fill and tap cells", "spare": "spare cells",
                "clock": "clock tree"}[kind]
    if "." not in name:
        return "buffers added in layout" if LAYOUT_BUFFER_NAME.match(name) else "top level"
    parts = name.split(".")
    if re.fullmatch(r"g_lane\[\d+\]", parts[0]):
        return f"{parts[0]}.{parts[1]}"
    if parts[0] in APB_UNITS:
        return "apb (" + ", ".join(APB_UNITS) + ")"
    return parts[0]


def register_group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", name)
    return re.sub(r"\[\d+\]", "[]", name)


def output_rate(activity, name):
    for pin in ("QN", "Q"):
        if f"{name}.{pin}" in activity:
            return activity[f"{name}.{pin}"]
    raise CannotReport(f"no activity at the output of register {name}")


def pin_rate(activity, name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        raise CannotReport(f"no activity at {key}")
    return activity[key]


# CLOCK PART OF THE REGISTERS
# The power table gives one internal figure a flop. Its clock part is estimated by a least-squares
# fit, for each cell master, of the internal power on the toggle rates of clock, output and data
# pins; a master with few flops takes the fit of all flops.
def clock_energy_by_master(flops):
    def fit(rows):
        matrix = numpy.array([row[:3] for row in rows])
        power = numpy.array([row[3] for row in rows])
        return numpy.linalg.lstsq(matrix, power, rcond=None)[0][0]

    pooled = fit([row for rows in flops.values() for row in rows])
    return {master: fit(rows) if len(rows) >= 20 else pooled for master, rows in flops.items()}


def analyse(folder, sram_master, macro_mw):
    instances = read_instances(folder)
    activity = read_activity(folder)
    report_mw = read_report_total(folder)
    adc_rate = activity["clk_adc"]
    apb_rate = activity["clk_apb"]

    classes = defaultdict(lambda: {"cells": 0, "mw": 0.0})
    units = defaultdict(lambda: {"cells": 0, "flops": 0, "registers": 0.0, "mw": 0.0})
    flop_rows = defaultdict(list)
    registers = []
    table_mw = sum(instance["total"] for instance in instances) * 1e3

    # SRAMS
    srams = [instance for instance in instances if instance["master"] == sram_master]
    if not srams:
        raise CannotReport(f"no {sram_master} in the power table")
    clock_pin, (rise, fall) = clock_pin_energy(folder, sram_master)
    for sram in srams:
        toggles = pin_rate(activity, sram["name"], clock_pin)
        clock_mw = (rise + fall) * toggles / 2 * 1e3
        if clock_mw > sram["internal"] * 1e3 + TOLERANCE_MW:
            raise CannotReport(f"{sram['name']}: the clock pin alone ({clock_mw:.3f} mW) exceeds its internal power")
        for key, value in (("sram clock", clock_mw),
                           ("sram other", (sram["internal"] + sram["switching"]) * 1e3 - clock_mw),
                           ("sram leakage", sram["leakage"] * 1e3)):
            classes[key]["cells"] += 1
            classes[key]["mw"] += value
    classes["fixed"] = {"cells": len(srams), "mw": len(srams) * macro_mw}
    units[f"SRAM fixed figure ({len(srams)} x {macro_mw:g} mW)"] = {"cells": 0, "flops": 0, "registers": 0.0,
                                                                    "mw": len(srams) * macro_mw}

    # STANDARD CELLS
    for instance in instances:
        kind = cell_class(instance, sram_master)
        unit = units[unit_of(instance, kind)]
        unit["cells"] += 1
        unit["mw"] += instance["total"] * 1e3
        if kind == "sram":
            continue
        classes[kind]["cells"] += 1
        classes[kind]["mw"] += (instance["internal"] + instance["switching"]) * 1e3
        classes["leakage"]["cells"] += kind != "physical"
        classes["leakage"]["mw"] += instance["leakage"] * 1e3
        if FLOP_MASTER.match(instance["master"]):
            name = instance["name"]
            clock = pin_rate(activity, name, "CLK")
            out = output_rate(activity, name)
            data = pin_rate(activity, name, "D")
            flop_rows[instance["master"]].append((clock, out, data, instance["internal"]))
            if kind == "register":
                unit["flops"] += 1
                unit["registers"] += instance["total"] * 1e3
                registers.append((instance, clock, out))

    # REGISTER GROUPS
    energy = clock_energy_by_master(flop_rows)
    groups = defaultdict(lambda: {"flops": 0, "mw": 0.0, "out": 0.0, "clock": 0.0, "clock_mw": 0.0,
                                  "saving_mw": 0.0, "fastest": 0.0})
    for instance, clock, out in registers:
        group = groups[register_group(instance["name"])]
        clock_w = energy[instance["master"]] * clock
        group["flops"] += 1
        group["mw"] += instance["total"] * 1e3
        group["clock"] += clock
        group["out"] += out
        group["fastest"] = max(group["fastest"], clock)
        group["clock_mw"] += clock_w * 1e3
        group["saving_mw"] += max(0.0, energy[instance["master"]] * (clock - 2 * out)) * 1e3
    for group in groups.values():
        # A group clocked at the APB clock's own rate belongs to that domain.
        domain_rate = apb_rate if abs(group["fastest"] - apb_rate) < 0.01 * apb_rate else adc_rate
        group["domain"] = "clk_apb" if domain_rate == apb_rate else "clk_adc"
        group["out_share"] = group["out"] / group["flops"] / (domain_rate / 2)
        group["clock_share"] = group["clock"] / group["flops"] / domain_rate

    # TOTALS
    expected = table_mw + len(srams) * macro_mw
    for name, table in (("class", classes), ("unit", units)):
        total = sum(row["mw"] for row in table.values())
        if abs(total - expected) > TOLERANCE_MW:
            raise TotalsDiffer(f"the {name} rows add up to {total:.4f} mW, the table and fixed figure to {expected:.4f} mW")
    if abs(expected - report_mw) > 0.005:
        raise TotalsDiffer(f"the table ({table_mw:.4f} mW) and fixed figure ({len(srams) * macro_mw:g} mW) give "
                         f"{expected:.4f} mW, the report {report_mw:.4f} mW")
    return {"classes": classes, "units": units, "groups": groups, "total": expected, "srams": len(srams),
            "leakage": classes["leakage"]["mw"] + classes["sram leakage"]["mw"]}


# TABLES
def rst_table(title, headings, rows, notes=()):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        return "  ".join(cells).rstrip()

    out = [f".. table:: {title}", ""]
    out += ["   " + rule, "   " + line(headings), "   " + rule]
    out += ["   " + line(row) for row in rows]
    out += ["   " + rule, ""]
    for note in notes:
        out += [note, ""]
    return "\n".join(out)


CLASS_ROWS = [
    ("sram clock", "SRAM internal, clock pin"),
    ("sram other", "SRAM internal at other pins, switching"),
    ("sram leakage", "SRAM leakage"),
    ("fixed", "SRAM fixed figure"),
    ("clock", "Clock tree (buffers, inverters, gates)"),
    ("register", "Registers, without spares"),
    ("logic", "Combinational logic"),
    ("spare", "Spare cells"),
    ("physical", "Fill and tap cells"),
    ("leakage", "Leakage, standard cells"),
]


def class_rows(result):
    rows = {}
    for key, label in CLASS_ROWS:
        if key in result["classes"]:
            rows[label] = result["classes"][key]
    return rows


def unit_rows(result):
    def order(name):
        lane = re.match(r"g_lane\[(\d+)\]\.(\w+)", name)
        if lane:
            return (0, lane.group(2), int(lane.group(1)))
        return (1, -result["units"][name]["mw"], 0)
    return {name: result["units"][name] for name in sorted(result["units"], key=order)}


def single_tables(result, label):
    total = result["total"]
    rows = [[name, row["cells"], f"{row['mw']:.3f}", f"{row['mw'] / total:.1%}"]
            for name, row in class_rows(result).items()
            if not (name == "Fill and tap cells" and abs(row["mw"]) < TOLERANCE_MW)]
    rows.append(["Total", "", f"{total:.3f}", "100.0%"])
    rows.append(["of which leakage, cells and SRAMs", "", f"{result['leakage']:.3f}", f"{result['leakage'] / total:.1%}"])
    text = [rst_table(f"Power by class, {label}", ["Class", "Cells", "mW", "Share"], rows,
                      ["Every row but those of the SRAMs and the leakage row holds internal and switching power. "
                       "The SRAM rows rest on the macro's typical view and are estimates."])]

    rows = [[name, row["cells"], row["flops"], f"{row['registers']:.3f}", f"{row['mw']:.3f}", f"{row['mw'] / total:.1%}"]
            for name, row in unit_rows(result).items() if abs(row["mw"]) >= TOLERANCE_MW]
    rows.append(["Total", "", "", "", f"{total:.3f}", "100.0%"])
    text.append(rst_table(f"Power by unit, {label}", ["Unit", "Cells", "Flops", "Registers mW", "mW", "Share"], rows,
                          ["Clock buffers, inverters and gates count under the clock tree and spare cells under "
                           "spares, wherever they sit in the hierarchy. A unit whose logic synthesis merged into "
                           "the top level keeps only its registers' names, so its row holds its registers alone."]))
    return text


def group_table(result, label):
    rows = []
    for name, group in sorted(result["groups"].items(), key=lambda item: -item[1]["mw"]):
        rows.append([name, group["domain"], group["flops"], f"{group['mw']:.3f}",
                     f"{1000 * group['mw'] / group['flops']:.2f}", f"{group['out_share']:.1%}",
                     f"{group['clock_share']:.1%}", "yes" if group["clock_share"] < GATED_BELOW else "no",
                     f"{group['clock_mw']:.3f}", f"{group['saving_mw']:.3f}"])
    total_mw = sum(group["mw"] for group in result["groups"].values())
    flops = sum(group["flops"] for group in result["groups"].values())
    clock_mw = sum(group["clock_mw"] for group in result["groups"].values())
    saving_mw = sum(group["saving_mw"] for group in result["groups"].values())
    rows.append(["Total", "", flops, f"{total_mw:.3f}", f"{1000 * total_mw / flops:.2f}", "", "", "",
                 f"{clock_mw:.3f}", f"{saving_mw:.3f}"])
    return rst_table(f"Register groups, {label}",
                     ["Group", "Clock", "Flops", "mW", "uW/flop", "Changes", "Clocked", "Gated",
                      "Clock pin mW", "Bound mW"], rows,
                     ["Indices of bits and lanes are folded, and mW holds the flops' leakage too. Changes is the "
                      "share of cycles of the group's clock "
                      "in which a flop's output changes, Clocked the share in which its clock pin sees an edge, "
                      f"and a group counts as gated below {GATED_BELOW:.0%}. Clock pin mW is the clock pin's part "
                      "of the internal power, from a least-squares fit of every flop's internal power on its "
                      "clock, output and data toggle rates for each cell master. Bound mW is that part's saving "
                      "if each flop were clocked only in the cycles in which its output changes, before the cost "
                      "of the clock gates."])


def signed(value):
    # Rounded first, so that a change below half a microwatt prints as +0.000 and not -0.000.
    return f"{round(value, 3) + 0.0:+.3f}"


def compare_tables(before, after, labels):
    text = []
    for title, extract in (("Power by class", class_rows), ("Power by unit", unit_rows)):
        first, second = extract(before), extract(after)
        rows = []
        for name in list(first) + [name for name in second if name not in first]:
            old = first.get(name, {"mw": 0.0})["mw"]
            new = second.get(name, {"mw": 0.0})["mw"]
            if name.lower() == "fill and tap cells" and abs(old) < TOLERANCE_MW and abs(new) < TOLERANCE_MW:
                continue
            rows.append([name, f"{old:.3f}", f"{new:.3f}", signed(new - old)])
        rows.append(["Total", f"{before['total']:.3f}", f"{after['total']:.3f}", signed(after["total"] - before["total"])])
        text.append(rst_table(f"{title}, {labels[0]} against {labels[1]}",
                              ["Row", f"{labels[0]} mW", f"{labels[1]} mW", "Change mW"], rows))
    return text


def folder_label(folder):
    return os.path.basename(os.path.normpath(folder))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by class, unit and register group.")
    parser.add_argument("folder", help="the sign-off command's output folder of one configuration")
    parser.add_argument("--macro-mw", type=float, default=MACRO_MW, help="fixed figure of one SRAM in mW")
    parser.add_argument("--sram-master", default=SRAM_MASTER)
    parser.add_argument("--label", help="name of the run in headings, by default the folder's name")
    parser.add_argument("--compare", metavar="BEFORE", help="an earlier run's folder, for before-and-after tables")
    parser.add_argument("--compare-label", help="name of the earlier run in headings")
    arguments = parser.parse_args()

    results = {}
    try:
        for folder in filter(None, (arguments.compare, arguments.folder)):
            results[folder] = analyse(folder, arguments.sram_master, arguments.macro_mw)
    except (CannotReport, OSError) as error:
        print(f"power_groups: cannot report: {error}")
        sys.exit(2)
    except TotalsDiffer as error:
        print(f"power_groups: FAIL {error}")
        sys.exit(1)

    label = arguments.label or folder_label(arguments.folder)
    result = results[arguments.folder]
    text = single_tables(result, label) + [group_table(result, label)]
    if arguments.compare:
        labels = [arguments.compare_label or folder_label(arguments.compare), label]
        if labels[0] == labels[1]:
            labels = [os.path.normpath(arguments.compare), os.path.normpath(arguments.folder)]
        text += compare_tables(results[arguments.compare], result, labels)
    print("\n".join(text))


if __name__ == "__main__":
    main()
