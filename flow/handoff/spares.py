#!/usr/bin/env python3
"""Spare cells of a final DEF, for the hand-off and the integration notes.

usage: spares.py DEF LEF... [--prefix spare] [--out TABLE]

Reads the COMPONENTS and NETS of DEF and lists every spare cell, named PREFIX_CLUSTER_KINDN
(flow/eco/spares.tcl): a table (cluster, instance, cell, x, y in um: the cell's lower-left corner, and
its state: free, tie, or used with the nets it drives) and a summary (count by kind and cell, area in
um2 from the cells' SIZE in the LEF files, clusters, and their spread: the clusters' bounding box and
the nearest-neighbour distance between cluster centres, a centre being the mean of its cells' centres;
then each used spare with the nets it drives, and the count left free by kind). A spare is free where
every input is on its cluster's tie net (PREFIX_CLUSTER_hi or _lo) and no output is on a net; a tie
cell (kinds tiehi, tielo) is listed as a tie. Pin directions come from the LEF files. The table goes to
TABLE (or stdout), the summary to stdout.
Fails (exit 1) on a DEF with no spare, a spare that is not placed, a spare whose cell no LEF holds, a
DEF without UNITS, COMPONENTS or NETS, a components or nets line that does not parse, or a count of
either section that does not match its statements.
"""
import argparse
import math
import re
import sys


def fail(message):
    raise SystemExit(f"spares: FAIL {message}")


def cell_views(lefs):
    """({MACRO: (width, height)} in um, {MACRO: {PIN: (DIRECTION, USE)}}); the SIZE inside each MACRO
    block (a SITE's SIZE is not a cell's), and each PIN's DIRECTION and USE (SIGNAL where none)."""
    sizes = {}
    pins = {}
    for lef in lefs:
        macro = None
        pin = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and pin is None and words[:1] == ["PIN"] and len(words) >= 2:
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[:1] == ["DIRECTION"] and len(words) >= 2:
                pins[macro][pin][0] = words[1]
            elif macro and pin and words[:1] == ["USE"] and len(words) >= 2:
                pins[macro][pin][1] = words[1]
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
            elif macro and pin is None and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:2] == ["END", macro]:
                macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(lefs)}")
    return sizes, pins


def connections(path, text):
    """{(instance, pin): net} from the NETS section (a net's pins stand before its first '+')."""
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    pins = {}
    count = 0
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"^- (\S+)", statement)
        if not head:
            fail(f"a net does not parse: {statement[:80]}")
        count += 1
        body = re.split(r"\s\+\s", statement[head.end():] + " ", maxsplit=1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            pins[(inst, pin)] = head.group(1)
    if count != int(section.group(1)):
        fail(f"{path}: NETS {section.group(1)} but {count} read")
    return pins


def spare_state(prefix, cluster, kind, name, cell, pins, nets):
    """(state, nets driven): 'tie' for a tie cell, 'free' where every input is on the cluster's tie net
    and no output is on a net, else 'used'."""
    if kind.startswith("tie"):
        return "tie", []
    ties = {f"{prefix}_{cluster}_hi", f"{prefix}_{cluster}_lo"}
    drives = []
    tied = True
    for pin, (direction, use) in sorted(pins.items()):
        if use not in ("SIGNAL", "CLOCK"):
            continue
        net = nets.get((name, pin))
        if direction == "OUTPUT":
            if net:
                drives.append(net)
        elif net not in ties:
            tied = False
    return ("free" if tied and not drives else "used"), drives


def components(path, text):
    """(units per um, [(name, cell, status, x, y)]) with x, y in database units."""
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

    sizes, cell_pins = cell_views(args.lefs)
    text = open(args.def_file).read()
    units, items = components(args.def_file, text)
    nets = connections(args.def_file, text)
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
        state, drives = spare_state(args.prefix, match.group(1), match.group(2), name, cell, cell_pins.get(cell, {}), nets)
        rows.append((int(match.group(1)), name, match.group(2), cell, x / units, y / units, state, drives))
    if not rows:
        fail(f"{args.def_file} holds no spare named {args.prefix}_CLUSTER_KINDN")
    rows.sort()

    table = [f"# spare cells of {args.def_file}, written by flow/handoff/spares.py",
             f"{'cluster':>7}  {'instance':<24} {'cell':<22} {'x_um':>9} {'y_um':>9}  state"]
    table += [f"{c:>7}  {name:<24} {cell:<22} {x:9.3f} {y:9.3f}  {state}{' drives ' + ' '.join(drives) if drives else ''}"
              for c, name, kind, cell, x, y, state, drives in rows]
    text = "\n".join(table) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    else:
        sys.stdout.write(text)

    counts = {}
    centres = {}
    area = 0.0
    for cluster, name, kind, cell, x, y, state, drives in rows:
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
    used = [(name, drives) for cluster, name, kind, cell, x, y, state, drives in rows if state == "used"]
    print(f"spares: {len(used)} used")
    for name, drives in used:
        print(f"spares: used {name} drives {' '.join(drives) if drives else 'no net'}")
    kinds = {}
    for cluster, name, kind, cell, x, y, state, drives in rows:
        if state != "tie":
            free, total = kinds.get(kind, (0, 0))
            kinds[kind] = (free + (state == "free"), total + 1)
    for kind, (free, total) in sorted(kinds.items()):
        print(f"spares: free {kind:<6} {free:4d} of {total:4d}")


if __name__ == "__main__":
    main()
