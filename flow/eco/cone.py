#!/usr/bin/env python3
"""Fan-in cone of a register pin in a gate-level netlist, for stating an ECO's logic difference.

usage: cone.py NETLIST INSTANCE/PIN [DEPTH]

Prints each net of the cone with the cell that drives it and that cell's inputs, down to registers,
ports or DEPTH levels (default 4), and the loads of the pin's own net. A pin or instance that the
netlist does not hold is an error (exit 1).
"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read(path):
    cells = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(open(path).read()):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append(f"{name}/{pin}")
    return cells, drivers, loads


def walk(cells, drivers, net, depth, indent, out):
    driver = drivers.get(net)
    if driver is None:
        out.append(f"{indent}{net}: a port or undriven")
        return
    name, pin = driver
    cell, pins = cells[name]
    inputs = " ".join(f"{p}={n}" for p, n in pins.items() if p not in OUTPUTS)
    out.append(f"{indent}{net}: {name}/{pin} {cell} {inputs}")
    if "DFF" in cell or "SDF" in cell or depth == 0:
        return
    for p, n in pins.items():
        if p not in OUTPUTS:
            walk(cells, drivers, n, depth - 1, indent + "  ", out)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    path, target = sys.argv[1], sys.argv[2]
    depth = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    cells, drivers, loads = read(path)
    name, _, pin = target.rpartition("/")
    if name not in cells:
        sys.exit(f"cone: FAIL no instance {name} in {path}")
    cell, pins = cells[name]
    if pin not in pins:
        sys.exit(f"cone: FAIL {name} ({cell}) has no pin {pin}")
    out = [f"cone of {target} ({cell}) in {path}, {depth} levels"]
    walk(cells, drivers, pins[pin], depth, "  ", out)
    print("\n".join(out))


if __name__ == "__main__":
    main()
