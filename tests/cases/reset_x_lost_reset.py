#!/usr/bin/env python3
# Netlist with one flop's reset removed

import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")


def read_cells(lines):
    cells = {}
    current = None
    for number, line in enumerate(lines):
        match = CELL.match(line)
        if match:
            current = {"type": match.group(1), "name": match.group(2), "pins": {}, "lines": {}}
            cells[current["name"]] = current
            continue
        if current is None:
            continue
        match = PIN.match(line)
        if match:
            current["pins"][match.group(1)] = match.group(2).strip()
            current["lines"][match.group(1)] = number
        elif line.strip() == ");":
            current = None
    return cells


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: reset_x_lost_reset.py NETLIST OUT [FLOP]")
    source, target = sys.argv[1], sys.argv[2]
    flop_name = sys.argv[3] if len(sys.argv) == 4 else "u_ingress.command_owed[0]"
    with open(source) as handle:
        lines = handle.read().split("\n")
    cells = read_cells(lines)
    print(f"lost reset: {len(cells)} cells read from {source}")

    # Find the drivers of every net
    drivers = {}
    for cell in cells.values():
        for pin in ("Y", "QN", "Q"):
            if pin in cell["pins"]:
                drivers[cell["pins"][pin]] = cell

    # Find the flop and the gate in front of its D pin
    flops = [cell for name, cell in cells.items() if name.startswith("\\" + flop_name + "$")]
    if len(flops) != 1:
        sys.exit(f"lost reset: {len(flops)} flops named {flop_name}")
    flop = flops[0]
    gate = drivers.get(flop["pins"].get("D"))
    if gate is None or not gate["type"].startswith("AND"):
        sys.exit(f"lost reset: {flop['name']} has no AND gate in front of its D pin")

    # Tie the input whose driver reads only the reset synchronizers
    for pin, net in gate["pins"].items():
        if pin == "Y":
            continue
        term = drivers.get(net)
        if term is None:
            continue
        sources = [drivers.get(n) for p, n in term["pins"].items() if p != "Y"]
        if sources and all(s is not None and "reset" in s["name"] and ".held" in s["name"] for s in sources):
            number = gate["lines"][pin]
            lines[number] = lines[number].replace(f"({net})", "(1'b1)")
            print(f"lost reset: pin {pin} of {gate['name']} in front of {flop['name']} tied to 1, was {net}"
                  f" (line {number + 1})")
            break
    else:
        sys.exit(f"lost reset: no reset term found at {gate['name']}")

    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lost reset: wrote {target}")


main()
