#!/usr/bin/env python3
"""Spare cells of a final DEF, for the hand-off and the integration notes.

usage: spares.py DEF LEF... [--prefix spare] [--out TABLE]

Reads the COMPONENTS of DEF and lists every spare cell, named PREFIX_CLUSTER_KINDN (flow/eco/spares.tcl):
a table (cluster, instance, cell, x, y in um: the cell's lower-left corner) and a summary (count by
kind and cell, area in um2 from the cells' SIZE in the LEF files, clusters, and their spread: the
clusters' bounding box and the nearest-neighbour distance between cluster centres, a centre being the
mean of its cells' centres). The table goes to TABLE (or stdout), the summary to stdout.
Fails (exit 1) on a DEF with no spare, a spare that is not placed, a spare whose cell no LEF holds, a
DEF without UNITS or COMPONENTS, or a components line that does not parse.
"""
import argparse
import math
import re
import sys


def fail(message):
    raise SystemExit(f"spares: FAIL {message}")


def cell_sizes(lefs):
    """{MACRO: (width, height)} in um; the SIZE inside each MACRO block (a SITE's SIZE is not a cell's)."""
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(lefs)}")
    return sizes


def components(path):
    """(units per um, [(name, cell, status, x, y)]) with x, y in database units."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    items = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"^- (\S+) (\S+)", statement)
        if not head:
            fail(f"a component does not parse: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        status = place.group(1) if place else ("UNPLACED" if "UNPLACED" in statement else "none")
        x, y = (int(place.group(2)), int(place.group(3))) if place else (None, None)
        items.append((head.group(1), head.group(2), status, x, y))
    if len(items) != int(section.group(1)):
        fail(f"{path}: COMPONENTS {section.group(1)} but {len(items)} read")
    return int(units.group(1)), items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = cell_sizes(args.lefs)
    units, items = components(args.def_file)
    pattern = re.compile(rf"^{re.escape(args.prefix)}_(\d+)_([a-z]+)(\d+)$")
    rows = []
    for name, cell, status, x, y in items:
        match = pattern.match(name)
        if not match:
            continue
        if status not in ("PLACED", "FIXED"):
            fail(f"spare {name} is {status}")
        if cell not in sizes:
            fail(f"spare {name}: no LEF holds {cell}")
        rows.append((int(match.group(1)), name, match.group(2), cell, x / units, y / units))
    if not rows:
        fail(f"{args.def_file} holds no spare named {args.prefix}_CLUSTER_KINDN")
    rows.sort()

    table = [f"# spare cells of {args.def_file}, written by flow/handoff/spares.py",
             f"{'cluster':>7}  {'instance':<24} {'cell':<22} {'x_um':>9} {'y_um':>9}"]
    table += [f"{c:>7}  {name:<24} {cell:<22} {x:9.3f} {y:9.3f}" for c, name, kind, cell, x, y in rows]
    text = "\n".join(table) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)

    counts = {}
    centres = {}
    area = 0.0
    for cluster, name, kind, cell, x, y in rows:
        width, height = sizes[cell]
        area += width * height
        counts[(kind, cell)] = counts.get((kind, cell), 0) + 1
        centres.setdefault(cluster, []).append((x + width / 2, y + height / 2))
    points = [(sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps)) for ps in centres.values()]
    nearest = [min((math.dist(a, b) for j, b in enumerate(points) if j != i), default=0.0)
               for i, a in enumerate(points)]
    print(f"spares: {args.def_file}")
    for (kind, cell), count in sorted(counts.items()):
        print(f"spares: {kind:<6} {cell:<22} {count:5d}")
    print(f"spares: {len(rows)} cells in {len(points)} clusters, area {area:.2f} um2")
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    print(f"spares: clusters' bounding box ({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f}) um")
    print(f"spares: nearest-neighbour distance between clusters min {min(nearest):.1f}, "
          f"mean {sum(nearest) / len(nearest):.1f}, max {max(nearest):.1f} um")


if __name__ == "__main__":
    main()
