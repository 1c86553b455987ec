#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

from layout_files import CannotCheck

CHAINS = 9
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"


def read_connections(path):
    """Cells with their pin nets, and the assigns, of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(rf"^\s*(\w+)\s+({NAME})\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(re.findall(rf"\.(\w+)\(\s*({NAME})\s*\)", body))
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in pins.items()})
    assigns = {left.lstrip("\\"): right.lstrip("\\")
               for left, right in re.findall(rf"^\s*assign\s+({NAME})\s*=\s*({NAME})\s*;", text, re.M)}
    if not cells:
        raise CannotCheck(f"{path} holds no cells")
    return cells, assigns


def trace(path):
    cells, assigns = read_connections(path)
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, master, pin))
    outputs = defaultdict(list)
    for port, net in assigns.items():
        outputs[net].append(port)

    def reached(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        flops, ports, todo, visited = [], [], [(net, 0)], set()
        while todo:
            current, inversions = todo.pop()
            if current in visited:
                continue
            visited.add(current)
            ports += [(port, inversions) for port in outputs.get(current, []) if port.startswith("scan_out")]
            if current.startswith("scan_out"):
                ports.append((current, inversions))
            for name, master, pin in loads.get(current, []):
                if master.startswith("SDFH") and pin == "SI":
                    flops.append((name, inversions))
                elif re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "A" and "Y" in cells[name][1]:
                    todo.append((cells[name][1]["Y"], inversions + (master[0] in "IC")))
        return flops, ports

    chains = []
    for index in range(CHAINS):
        net, length, inversions, seen = f"scan_in[{index}]", 0, 0, set()
        while True:
            flops, ports = reached(net)
            if ports and not flops:
                if [port for port, _ in ports] != [f"scan_out[{index}]"]:
                    raise CannotCheck(f"chain {index} ends at {ports}")
                inversions += ports[0][1]
                break
            if len(flops) != 1 or ports:
                raise CannotCheck(f"chain {index} forks or stops at net {net} after {length} flops")
            name, path_inversions = flops[0]
            if name in seen:
                raise CannotCheck(f"chain {index} loops at {name}")
            seen.add(name)
            length += 1
            inversions += path_inversions + 1
            net = cells[name][1].get("QN")
            if net is None:
                raise CannotCheck(f"{name} has no QN net")
        chains.append((length, inversions % 2))
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py NETLIST OUT.sv")
    try:
        chains = trace(sys.argv[1])
    except (CannotCheck, OSError) as error:
        print(f"scan_chains: cannot trace: {error}")
        sys.exit(2)
    with open(sys.argv[2], "w") as handle:
        handle.write("package scan_chains;\n")
        handle.write(f"  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(str(length) for length, _ in chains)}}};\n")
        handle.write(f"  localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{', '.join(str(parity) for _, parity in chains)}}};\n")
        handle.write("endpackage\n")
    print(f"scan_chains: {CHAINS} chains of {', '.join(str(length) for length, _ in chains)} flops traced from {sys.argv[1]}")


if __name__ == "__main__":
    main()
