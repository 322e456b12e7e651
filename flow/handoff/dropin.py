#!/usr/bin/env python3
"""A speed grade's abstract against its release's layout: the LEF of the hand-off keeps the
release's outline, its signal pins (name, direction, layer and shape) and no other signal pin.

The release's side is its pin and outline table (signoff/frozen/, written by grade/frozen_table.py
from the release's final DEF): the die and the regular pins.
Supply pins are the grid's and are not compared. A pin missing on either side, a shape, layer or
direction that differs, an outline that differs, an unread file or line, or a file with no pin fails.

usage: dropin.py LEF TABLE     prints one line 'dropin: LEVEL ...' and exits 0 when all is equal
"""
import re
import sys


def fail(text):
    print(f"dropin: FAIL {text}")
    sys.exit(1)


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer,) + tuple(round(float(v) * 1000) for v in found.groups()))
        pins[name] = (direction, sorted(shapes))
    return (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000)), pins


# the table's lines but the header and rows: die and pins (units: 1000 a micron, as the LEF's nm)
def table_pins(path):
    outline, units, pins = None, None, {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] in ("version", "dividerchar", "busbitchars", "design", "row"):
            continue
        if words[0] == "units" and len(words) == 2:
            units = int(words[1])
        elif words[0] == "die" and len(words) == 5 and words[1:3] == ["0", "0"]:
            outline = (int(words[3]), int(words[4]))
        elif words[0] == "pin" and len(words) >= 15 and (len(words) - 10) % 5 == 0:
            name, _, kind, direction, _, _, x, y, orient = words[1:10]
            if kind == "special":
                continue
            if orient != "N":
                fail(f"{path}:{number}: pin {name} is placed {orient}; only N is read")
            x, y = int(x), int(y)
            shapes = [(words[i], x + int(words[i + 1]), y + int(words[i + 2]), x + int(words[i + 3]), y + int(words[i + 4]))
                      for i in range(10, len(words), 5)]
            pins[name] = (direction, sorted(shapes))
        else:
            fail(f"{path}:{number}: line not read: {line}")
    if outline is None or units != 1000:
        fail(f"{path} has no die from the origin or no units of 1000 a micron")
    return outline, pins


def main(lef, table):
    size, new = lef_pins(lef)
    outline, old = table_pins(table)
    if not new or not old:
        fail(f"no signal pin in {lef if not new else table}")
    misses = []
    if size != outline:
        misses.append(f"outline {size} against {outline} (nm)")
    for name in sorted(set(old) | set(new)):
        if name not in new:
            misses.append(f"{name} missing from the LEF")
        elif name not in old:
            misses.append(f"{name} not in the release")
        elif new[name] != old[name]:
            misses.append(f"{name}: {new[name]} against {old[name]}")
    if misses:
        fail(f"{lef} against {table}: {len(misses)} differ: " + "; ".join(misses[:5]))
    print(f"dropin: {lef} against {table}: outline {size[0] / 1000} x {size[1] / 1000} um and "
          f"{len(old)} signal pins (name, direction, layer, shape) equal")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
