#!/usr/bin/env python3
"""Finds what a functional ECO must change and writes it as Tcl lists for the layout script.

Usage: eco_cones.py cut OLD_SYNTH NEW_SYNTH LEF_DIR OUT_DIR DIFFERENT
       eco_cones.py plan OLD_SYNTH NEW_SYNTH ROUTED_NETLIST LEF_DIR DIFFERENT OUT_TCL OUT_REPORT

cut writes both netlists with every register, clock gate and macro cut open (their outputs as
inputs, their inputs as outputs named D__INSTANCE__PIN), leaving out the outputs listed in
DIFFERENT and those of new registers, for an equivalence run. plan copies the new cones of
the endpoints that DIFFERENT lists and of the new registers.
"""
import glob
import hashlib
import os
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
CLOCK_PINS = {"CLK", "clk"}
ECO_PREFIX = "eco11_"


def read_output_pins(lef_dir):
    outputs = defaultdict(set)
    for path in sorted(glob.glob(os.path.join(lef_dir, "*.lef"))):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def function_of(master):
    # Drive strength and threshold flavour change no logic, and two syntheses size differently.
    return re.sub(r"x\d+(p\d+)?(_ASAP7_75t_[A-Z]+)?$", "", master)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-F]+|[().,;{}]", text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.cells = {}           # instance -> (master, {pin: net})
        self.inputs = set()
        self.output_ports = set()
        words = tokens(open(path).read())
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("input", "output"):
                width = None
                index += 1
                if words[index].startswith("["):
                    width = words[index]
                    index += 1
                while True:
                    name = plain(words[index])
                    bits = [name]
                    if width:
                        high, low = (int(x) for x in width[1:-1].split(":"))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if word == "input" else self.output_ports).update(bits)
                    index += 1
                    if words[index] == ";":
                        break
                    index += 1
            elif word in ("module", "wire", "assign"):
                while words[index] != ";":
                    index += 1
            elif word == "endmodule":
                pass
            elif index + 2 < len(words) and words[index + 2] == "(":
                master, instance = word, plain(words[index + 1])
                pins = {}
                index += 3
                while words[index] != ")":
                    if words[index] != ".":
                        index += 1
                        continue
                    pin = words[index + 1]
                    index += 3
                    nets = []
                    concatenated = words[index] == "{"
                    while words[index] != ")":
                        word = words[index]
                        if word not in ("{", "}", ","):
                            if word.startswith("[") and nets:
                                nets[-1] += word
                            else:
                                nets.append(plain(word))
                        index += 1
                    index += 1
                    if concatenated:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    elif nets:
                        pins[pin] = nets[0]
                self.cells[instance] = (master, pins)
            index += 1

        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.outputs = outputs
        self.memo = {}

    def is_sequential(self, instance):
        return bool(SEQUENTIAL.match(self.cells[instance][0]))

    def signature(self, net):
        # Structural hash of a net's fan-in down to registers, macros and ports. Gate and net
        # names, sizes, buffers and inverter pairs are left out, since two syntheses differ in
        # them without a change of logic.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.inputs or current not in self.driver:
                self.memo[current] = "P:" + current if current in self.inputs else "U:" + current
                stack.pop()
                continue
            instance, pin = self.driver[current]
            master, pins = self.cells[instance]
            if self.is_sequential(instance):
                self.memo[current] = f"S:{instance}:{pin}"
                stack.pop()
                continue
            if master.startswith("TIE"):
                self.memo[current] = "T:" + master[:5]
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs[master])
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = function_of(master)
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                self.memo[current] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            if function == "INV":
                source = self.memo[inputs[0][1]]
                self.memo[current] = source[2:] if source.startswith("N:") else "N:" + source
                stack.pop()
                continue
            text = function + ":" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def endpoints(self):
        # Inputs of registers, clock gates and macros, and output ports: what a cone ends on.
        points = {}
        for instance, (master, pins) in self.cells.items():
            if not self.is_sequential(instance):
                continue
            for pin, net in pins.items():
                if pin in self.outputs[master] or pin in CLOCK_PINS:
                    continue
                points[(instance, pin)] = net
        for port in self.output_ports:
            points[("port", port)] = port
        return points

    def clock_source(self, net):
        while net in self.driver:
            instance, _ = self.driver[net]
            master, pins = self.cells[instance]
            if master.startswith("ICG"):
                return instance
            if re.match(r"(BUF|INV|CKINV)", master):
                net = pins["A"]
                continue
            raise SystemExit(f"clock net {net} is driven by {instance} ({master})")
        return net


def escaped(name):
    return "\\" + name + " "


def write_cut(netlist, path, extra_inputs, leave_out):
    rename = {}
    for instance, (master, pins) in netlist.cells.items():
        if netlist.is_sequential(instance):
            for pin, net in pins.items():
                if pin in netlist.outputs[master]:
                    rename[net] = f"Q__{instance}__{pin}"
    outputs = []
    body = []
    nets = set()
    for instance, (master, pins) in sorted(netlist.cells.items()):
        if netlist.is_sequential(instance):
            for pin, net in sorted(pins.items()):
                if pin not in netlist.outputs[master] and pin not in CLOCK_PINS:
                    outputs.append((f"D__{instance}__{pin}", rename.get(net, net)))
            continue
        connections = ", ".join(f".{pin}({escaped(rename.get(net, net))})" for pin, net in sorted(pins.items()))
        body.append(f"  {master} {escaped('c_' + instance)} ({connections});")
        nets.update(rename.get(net, net) for net in pins.values())
    outputs += [(f"O__{port}", port) for port in sorted(netlist.output_ports)]
    outputs = [(name, net) for name, net in outputs if name not in leave_out]
    inputs = sorted(set(netlist.inputs) | set(rename.values()) | set(extra_inputs))
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/eco_cones.py: the registers of {netlist.path} cut open\n")
        ports = [escaped(name) for name in inputs] + [escaped(name) for name, _ in outputs]
        handle.write("module cut(" + ", ".join(ports) + ");\n")
        handle.writelines(f"  input {escaped(name)};\n" for name in inputs)
        handle.writelines(f"  output {escaped(name)};\n" for name, _ in outputs)
        handle.writelines(f"  wire {escaped(net)};\n" for net in sorted(nets - set(inputs)))
        handle.write("\n".join(body) + "\n")
        handle.writelines(f"  assign {escaped(name)} = {escaped(net)};\n" for name, net in outputs)
        handle.write("endmodule\n")
    return set(inputs), {name for name, _ in outputs}


def cut(old_path, new_path, lef_dir, out_dir, different_path):
    outputs = read_output_pins(lef_dir)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    different = set(open(different_path).read().split()) if os.path.exists(different_path) else set()
    new_inputs, new_outputs = write_cut(new, os.path.join(out_dir, "new.v"), (), different)
    _, old_outputs = write_cut(old, os.path.join(out_dir, "old.v"), new_inputs, different)
    added = new_outputs - old_outputs
    write_cut(new, os.path.join(out_dir, "new.v"), (), different | added)
    print(f"cut: {len(old_outputs)} compared outputs, {len(different)} left out as different, {len(added)} new")


def main():
    if sys.argv[1] == "cut":
        cut(*sys.argv[2:7])
        return
    old_path, new_path, routed_path, lef_dir, different_path, out_tcl, out_report = sys.argv[2:9]
    outputs = read_output_pins(lef_dir)
    old = Netlist(old_path, outputs)
    new = Netlist(new_path, outputs)
    routed = Netlist(routed_path, outputs)
    different = set(open(different_path).read().split())

    # REGISTERS
    old_sequential = {i for i in old.cells if old.is_sequential(i)}
    new_sequential = {i for i in new.cells if new.is_sequential(i)}
    removed = sorted(old_sequential - new_sequential)
    if removed:
        raise SystemExit(f"the new netlist lacks {len(removed)} registers of the old one, first {removed[0]}")
    added = sorted(new_sequential - old_sequential)
    for instance in added:
        if not new.cells[instance][0].startswith("DFFHQN"):
            raise SystemExit(f"new sequential cell {instance} ({new.cells[instance][0]}) is not a plain flop")
    for instance in sorted(old_sequential):
        old_clock = old.cells[instance][1].get("CLK")
        new_clock = new.cells[instance][1].get("CLK")
        if old_clock and old.clock_source(old_clock) != new.clock_source(new_clock):
            raise SystemExit(f"register {instance} changes its clock")
        if old.cells[instance][0] != new.cells[instance][0] and "fakeram" in old.cells[instance][0]:
            raise SystemExit(f"macro {instance} changes its master")
        if instance not in routed.cells:
            raise SystemExit(f"register {instance} is not in the routed netlist")

    # CHANGED ENDPOINTS
    # The equivalence run has shown every other endpoint equal to the release's, whatever
    # its structure, so only these and the new registers get new cones.
    old_points = old.endpoints()
    new_points = new.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in added:
            changed.append(point)
            continue
        if point not in old_points:
            raise SystemExit(f"endpoint {point} has no counterpart in the old netlist")
        name = f"O__{point[1]}" if point[0] == "port" else f"D__{point[0]}__{point[1]}"
        if name in different:
            changed.append(point)
            different.discard(name)
    if different:
        raise SystemExit(f"{len(different)} listed endpoints are not in the new netlist, first {sorted(different)[0]}")

    # NETS TO REUSE
    # An old net is reused where its structure is the same and the routed layout still has it,
    # driven by the same cell and pin.
    old_by_signature = {}
    for net in old.driver:
        signature = old.signature(net)
        driver = old.driver[net]
        if routed.driver.get(net) == driver:
            old_by_signature.setdefault(signature, net)

    def routed_net_of(leaf_net):
        # A leaf of the new netlist: an input port, or the output of an old register or macro.
        if leaf_net in new.inputs:
            return leaf_net
        instance, pin = new.driver[leaf_net]
        net = routed.cells[instance][1].get(pin)
        if net is None:
            raise SystemExit(f"routed {instance}/{pin} is unconnected")
        return net

    # CONES
    net_map = {}
    new_nets = []
    new_cells = []
    connections = []
    visited_cells = set()

    def map_net(net):
        if net in net_map:
            return net_map[net]
        if net in new.inputs:
            net_map[net] = routed_net_of(net)
            return net_map[net]
        if net not in new.driver:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        instance, pin = new.driver[net]
        if new.is_sequential(instance) and instance not in added:
            net_map[net] = routed_net_of(net)
            return net_map[net]
        signature = new.signature(net)
        if instance not in added and signature in old_by_signature:
            net_map[net] = old_by_signature[signature]
            return net_map[net]
        name = f"{ECO_PREFIX}net_{len(new_nets)}"
        new_nets.append(name)
        net_map[net] = name
        return name

    work = [new_points[point] for point in changed]
    for instance in added:
        for pin, net in new.cells[instance][1].items():
            if pin not in CLOCK_PINS:
                work.append(net)
    while work:
        net = work.pop()
        mapped = map_net(net)
        if not mapped.startswith(ECO_PREFIX) or net not in new.driver:
            continue
        instance, _ = new.driver[net]
        if instance in visited_cells or instance in added:
            continue
        visited_cells.add(instance)
        master, pins = new.cells[instance]
        name = f"{ECO_PREFIX}{len(new_cells)}"
        new_cells.append((name, master))
        for pin, pin_net in sorted(pins.items()):
            connections.append((name, pin, map_net(pin_net)))
            if pin not in new.outputs[master]:
                work.append(pin_net)

    flops = []
    for instance in added:
        master, pins = new.cells[instance]
        scan_master = re.sub(r"^DFFHQN(x\d)", r"SDFH\1", master)
        clock = new.clock_source(pins["CLK"])
        # The layout keeps the escaped form of a name's brackets, as its netlist reader does.
        escaped_name = instance.replace("[", "\\[").replace("]", "\\]")
        flops.append((escaped_name, scan_master, clock))
        for pin, net in sorted(pins.items()):
            if pin not in CLOCK_PINS:
                connections.append((escaped_name, pin, map_net(net)))

    endpoints = []
    for point in changed:
        if point[0] in added:
            continue
        endpoints.append((point[0], point[1], map_net(new_points[point])))

    # OUTPUT
    def tcl_list(rows):
        return "\n".join("  {" + " ".join("{" + str(word) + "}" for word in row) + "}" for row in rows)

    with open(out_tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {old_path} and {new_path}\n")
        handle.write("set eco_nets {\n" + "\n".join("  {" + n + "}" for n in new_nets) + "\n}\n")
        handle.write("set eco_cells {\n" + tcl_list(new_cells) + "\n}\n")
        handle.write("set eco_flops {\n" + tcl_list(flops) + "\n}\n")
        handle.write("set eco_connections {\n" + tcl_list(connections) + "\n}\n")
        handle.write("set eco_endpoints {\n" + tcl_list(endpoints) + "\n}\n")

    reused = sorted({n for n in net_map.values() if not n.startswith(ECO_PREFIX)})
    with open(out_report, "w") as handle:
        handle.write(f"registers added: {len(added)}\n")
        handle.write(f"endpoints changed: {len(endpoints)}\n")
        handle.write(f"logic cells added: {len(new_cells)}\n")
        handle.write(f"nets added: {len(new_nets)}\n")
        handle.write(f"routed nets reused: {len(reused)}\n")
        for instance, pin, net in endpoints:
            handle.write(f"endpoint {instance}/{pin}\n")
        for instance, master, clock in flops:
            handle.write(f"register {instance} {master} {clock}\n")
    print("".join(open(out_report).readlines()[:5]).strip())


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()
