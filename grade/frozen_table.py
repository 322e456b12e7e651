#!/usr/bin/env python3
"""usage: frozen_table.py FINAL.def TABLE "SOURCE"
SOURCE names the DEF's release, level and build; it goes into the table's first line."""
import hashlib
import re
import sys

HEADER_KEYS = {"VERSION": "version", "DIVIDERCHAR": "dividerchar", "BUSBITCHARS": "busbitchars", "DESIGN": "design"}
ROW = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
ROW_NAME = re.compile(r"(\D*)(\d+)(.*)$")
PIN_HEAD = re.compile(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)$")
PIN_SHAPE = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
# the extract of a final DEF carries the final DEF's sum in its second line
SOURCE_SUM = re.compile(r"^# source sha256 ([0-9a-f]{64})")

LEGEND = """# version, dividerchar, busbitchars, design, units: the DEF's header (units: database units a micron)
# die: x0 y0 x1 y1, database units
# row: name (# stands for the index), first index, rows, site, x, y of the first row, y step,
#      orientations in turn from the first row, sites a row, x step; every row is one site high
# pin: name, net, regular or special, direction, use, placement status, x, y, orientation, then
#      layer x0 y0 x1 y1 of each shape, relative to the location"""


def fail(text):
    sys.exit(f"frozen_table: {text}")


def read_def(path):
    lines = open(path).read().splitlines()
    header, rows, pins = {}, [], []
    where = None
    pin = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if where == "pins":
            if line.startswith("END PINS"):
                where = "done"
            elif line.startswith("- "):
                head = PIN_HEAD.match(line)
                if not head:
                    fail(f"{path}:{number}: pin not read: {line}")
                name, net, special, direction, use = head.groups()
                pin = [name, net, "special" if special else "regular", direction, use, None, []]
            elif line == "+ PORT" and pin and not pin[6]:
                pass
            elif PIN_SHAPE.match(line) and pin:
                pin[6].append(PIN_SHAPE.match(line).groups())
            elif PIN_PLACE.match(line) and pin and pin[6]:
                pin[5] = PIN_PLACE.match(line).groups()
                pins.append(pin)
                pin = None
            else:
                fail(f"{path}:{number}: pin line not read: {line}")
            continue
        if where == "components":
            if line.startswith("END COMPONENTS"):
                where = None
            continue
        if line.startswith("PINS "):
            where = "pins"
        elif line.startswith("COMPONENTS "):
            where = "components"
        elif line.startswith("ROW "):
            row = ROW.match(line)
            if not row:
                fail(f"{path}:{number}: row not read: {line}")
            rows.append(row.groups())
        elif line.split(" ")[0] in HEADER_KEYS:
            header[HEADER_KEYS[line.split(" ")[0]]] = line.split(" ")[1]
        elif line.startswith("UNITS DISTANCE MICRONS "):
            header["units"] = line.split()[3]
        elif line.startswith("DIEAREA "):
            area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
            if not area:
                fail(f"{path}:{number}: die area is no rectangle: {line}")
            header["die"] = " ".join(area.groups())
    if where != "done" or pin:
        fail(f"{path}: PINS not read to their end")
    missing = [key for key in list(HEADER_KEYS.values()) + ["units", "die"] if key not in header]
    if missing or not rows or not pins:
        fail(f"{path}: no {', '.join(missing) or ('rows' if not rows else 'pins')}")
    return header, rows, pins


# runs of rows that differ only in index, y and orientation: index and y step by one a row
def row_runs(rows):
    runs = []
    for name, site, x, y, orient, count, step in rows:
        found = ROW_NAME.match(name)
        if not found:
            fail(f"row {name} has no index")
        prefix, index, suffix = found.groups()
        key = (f"{prefix}#{suffix}", site, x, count, step)
        run = next((r for r in runs if r["key"] == key and int(index) == r["first"] + len(r["ys"])
                    and (len(r["ys"]) == 1 or int(y) - r["ys"][-1] == r["ys"][1] - r["ys"][0])), None)
        if run is None:
            run = {"key": key, "first": int(index), "ys": [], "orients": []}
            runs.append(run)
        run["ys"].append(int(y))
        run["orients"].append(orient)
    lines = []
    for run in runs:
        pattern, site, x, count, step = run["key"]
        orients = run["orients"]
        cycle = next(n for n in range(1, len(orients) + 1)
                     if all(orients[i] == orients[i % n] for i in range(len(orients))))
        ystep = run["ys"][1] - run["ys"][0] if len(run["ys"]) > 1 else 0
        lines.append(f"row {pattern} {run['first']} {len(run['ys'])} {site} {x} {run['ys'][0]} {ystep} "
                     f"{','.join(orients[:cycle])} {count} {step}")
    return lines


def main(path, table, source):
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    first = open(path).readline(4096)
    second = open(path).readlines()[1] if first.startswith("#") else ""
    carried = SOURCE_SUM.match(second)
    header, rows, pins = read_def(path)
    out = [f"# generated by grade/frozen_table.py from {source}",
           f"# source DEF sha256 {carried.group(1) if carried else digest}"]
    if carried:
        out.append(f"# read from an extract of that DEF's header, rows and pins, sha256 {digest}")
    out += [LEGEND]
    out += [f"{key} {header[key]}" for key in ("version", "dividerchar", "busbitchars", "design", "units", "die")]
    out += row_runs(rows)
    for name, net, kind, direction, use, place, shapes in pins:
        status, x, y, orient = place
        out.append(" ".join([f"pin {name} {net} {kind} {direction} {use} {status} {x} {y} {orient}"]
                            + [" ".join(shape) for shape in shapes]))
    with open(table, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"frozen_table: {table}: {len(rows)} rows, {len(pins)} pins from {path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
