#!/usr/bin/env python3
import glob
import gzip
import os
import re
import sys

from layout_files import KIT, CannotCheck, read_netlist

CORNER = "TT"


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, kind):
    """(name, body) of every top-level group of one kind, found by brace matching."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", text):
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise CannotCheck(f"unbalanced {kind} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function):
    """A Liberty function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", function)
    out, previous = [], None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) is not None
        if (operand or token in "(!") and previous is not None and (re.fullmatch(r"[A-Za-z_]\w*|[01]", previous) or previous in ")'"):
            out.append("&")
        if token == "'":
            out[-1] = f"~{out[-1]}"
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in ("^", "(", ")"):
            out.append(token)
        elif operand:
            out.append(f"1'b{token}" if token in "01" else token)
        else:
            raise CannotCheck(f"cannot read function '{function}'")
        previous = token
    return " ".join(out)


def model(name, body):
    pins = {}
    for pin, pin_body in groups(body, "pin"):
        pins[pin] = {"direction": attribute(pin_body, "direction"),
                     "function": attribute(pin_body, "function") or attribute(pin_body, "state_function")}
    ports = [pin for pin, info in pins.items() if info["direction"] in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  {pins[pin]['direction']} {pin};" for pin in ports]

    # STORAGE
    for state, ff_body in groups(body, "ff"):
        if attribute(ff_body, "clear") or attribute(ff_body, "preset"):
            raise CannotCheck(f"{name}: flops with clear or preset are not modelled")
        true_state, inverse_state = [word.strip() for word in state.split(",")]
        clock = attribute(ff_body, "clocked_on")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {true_state};", f"  wire {inverse_state} = ~{true_state};",
                  f"  always @({edge} {clock.lstrip('!')}) {true_state} <= {expression(attribute(ff_body, 'next_state'))};"]
    if list(groups(body, "latch")):
        raise CannotCheck(f"{name}: latches are not modelled")
    gate = attribute(body, "clock_gating_integrated_cell")
    if gate:
        if gate != "latch_posedge_precontrol":
            raise CannotCheck(f"{name}: clock gate kind {gate} is not modelled")
        enables = [pin for pin, pin_body in groups(body, "pin")
                   if re.search(r"clock_gate_(enable|test)_pin\s*:\s*true", pin_body)]
        clock = [pin for pin, pin_body in groups(body, "pin") if re.search(r"clock_gate_clock_pin\s*:\s*true", pin_body)][0]
        lines += ["  reg IQ;", f"  always @* if (!{clock}) IQ = {' | '.join(enables)};"]

    # OUTPUTS
    for pin in ports:
        if pins[pin]["direction"] == "output":
            if not pins[pin]["function"]:
                raise CannotCheck(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUT.v NETLIST|CELL ...")
    out = sys.argv[1]
    try:
        wanted = set()
        for source in sys.argv[2:]:
            if os.path.exists(source):
                wanted |= {master for master, _ in read_netlist(source)}
            else:
                wanted.add(source)
        wanted = {name for name in wanted if "_ASAP7_75t_" in name}
        models = {}
        for path in sorted(glob.glob(os.path.join(KIT, "lib", "NLDM", f"asap7sc7p5t_*VT_{CORNER}_nldm_2*.lib*"))):
            text = liberty_text(path)
            for name, body in groups(text, "cell"):
                if name in wanted and name not in models:
                    models[name] = model(name, body)
        missing = wanted - set(models)
        if missing:
            raise CannotCheck(f"no Liberty cell for {', '.join(sorted(missing))}")
    except (CannotCheck, OSError) as error:
        print(f"cell_models: cannot generate: {error}")
        sys.exit(2)
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"cell_models: {len(models)} cells from the {CORNER} Liberty functions in {out}")


if __name__ == "__main__":
    main()
