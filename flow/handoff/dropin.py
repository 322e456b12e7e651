#!/usr/bin/env python3
"""A speed grade's abstract against its release's layout: the LEF of the hand-off keeps the
release's outline, its signal pins (name, direction, layer and shape) and no other signal pin.

The release's side is the DEF that the grade's [frozen] table starts from (signoff/frozen/,
written by grade/frozen_def.py from the release's final DEF): DIEAREA and the signal PINS.
Supply pins are the grid's and are not compared. A pin missing on either side, a shape, layer or
direction that differs, an outline that differs, an unread file or a file with no pin fails.

usage: dropin.py LEF DEF     prints one line 'dropin: LEVEL ...' and exits 0 when all is equal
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


def def_pins(path):
    text = open(path).read()
    area = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not area:
        fail(f"{path} has no DIEAREA from the origin")
    pins = {}
    block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not block:
        fail(f"{path} has no PINS")
    for entry in re.split(r"\n(?=\s*- )", block.group(1)):
        head = re.match(r"\s*- (\S+) \+ NET \S+(.*)", entry)
        if not head or "SPECIAL" in head.group(2):
            continue
        name = head.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", entry)
        if not shape or not place:
            fail(f"{path}: pin {name} has no shape or no N placement")
        layer, x0, y0, x1, y1 = shape.groups()
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (direction, [(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))])
    return (int(area.group(1)), int(area.group(2))), pins


def main(lef, deff):
    size, new = lef_pins(lef)
    outline, old = def_pins(deff)
    if not new or not old:
        fail(f"no signal pin in {lef if not new else deff}")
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
        fail(f"{lef} against {deff}: {len(misses)} differ: " + "; ".join(misses[:5]))
    print(f"dropin: {lef} against {deff}: outline {size[0] / 1000} x {size[1] / 1000} um and "
          f"{len(old)} signal pins (name, direction, layer, shape) equal")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
