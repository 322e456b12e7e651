"""Area figures of a layout: utilization, channels between partitions, instances by threshold and
placed instances of the partition or of the top's own area, the die and the macros by master.
A component without a place (a floorplan's DEF) counts in the areas; only channels need places.

usage: area.py partition|top DEF LEF... ; prints one figure a line: name value unit detail
"""
import re
import sys
from collections import defaultdict

# the partition's master name and the threshold suffixes of the kit's cells (LVT, SLVT, RVT)
PARTITION = "tceq_sc"
SLVT_SUFFIX = "_ASAP7_75t_SL"
THRESHOLDS = (("SL", "_ASAP7_75t_SL"), ("L", "_ASAP7_75t_L"), ("R", "_ASAP7_75t_R"))


def lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
            macros[name] = (kind.group(1) if kind else "", float(size.group(1)), float(size.group(2)))
    return macros


def def_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = []
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*)$", section, re.M):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        x, y = (int(place.group(1)) / units, int(place.group(2)) / units) if place else (None, None)
        components.append((name, master, x, y))
    return units, die, rows, components


def core_area(rows, units, site_height):
    x0 = min(int(r[0]) for r in rows) / units
    y0 = min(int(r[1]) for r in rows) / units
    x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows) / units
    y1 = max(int(r[1]) for r in rows) / units + site_height
    return (x1 - x0) * (y1 - y0)


def main():
    level, def_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    macros = lef_macros(lefs)
    units, die, rows, components = def_layout(def_path)
    counts = defaultdict(int)
    areas = defaultdict(float)
    partitions = []
    blocks = defaultdict(lambda: [0, 0.0])
    thresholds = defaultdict(int)
    unknown = set()
    site_height = 0.0
    for name, master, x, y in components:
        if master not in macros:
            unknown.add(master)
            continue
        kind, width, height = macros[master]
        if master == PARTITION:
            partitions.append((x, y, width, height, name))
            continue
        if kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP"):
            counts["physical"] += 1
            continue
        if kind.startswith("BLOCK"):
            counts["sram"] += 1
            areas["sram"] += width * height
            blocks[master][0] += 1
            blocks[master][1] += width * height
            continue
        site_height = height if kind.startswith("CORE") else site_height
        # spare cells count in utilization, not among the instances that the estimates size
        if name.startswith("spare_"):
            counts["spare"] += 1
            areas["spare"] += width * height
            areas["cells"] += width * height
            continue
        counts["cells"] += 1
        areas["cells"] += width * height
        if master.endswith(SLVT_SUFFIX):
            counts["slvt"] += 1
        thresholds[next((vt for vt, suffix in THRESHOLDS if master.endswith(suffix)), "other")] += 1
    if unknown:
        print(f"unknown_masters {len(unknown)} count {' '.join(sorted(unknown)[:5])}")
        sys.exit(1)
    print(f"instances {counts['cells']} count placed logic cells ({counts['physical']} taps and fill aside)")
    print(f"slvt_share {100.0 * counts['slvt'] / counts['cells']:.1f} % {counts['slvt']} of {counts['cells']} instances")
    for vt in [vt for vt, _ in THRESHOLDS] + ["other"]:
        print(f"threshold_{vt} {thresholds[vt]} count {100.0 * thresholds[vt] / counts['cells']:.1f} % of the instances")
    print(f"cell_area {areas['cells']:.1f} um2 logic cells, spare cells included")
    print(f"spare_cells {counts['spare']} count spare_* cells, not among the instances")
    print(f"spare_area {areas['spare']:.1f} um2 {100.0 * areas['spare'] / areas['cells']:.2f} % of the cell area")
    if level == "partition":
        core = core_area(rows, units, 0.27)
        print(f"core_area {core:.1f} um2 rows' extent")
        print(f"utilization {100.0 * areas['cells'] / core:.1f} % cells over core")
        return
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    outline = sum(w * h for _, _, w, h, _ in partitions)
    own = die_area - outline
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"partitions {len(partitions)} count {sum(x is not None for x, _, _, _, _ in partitions)} placed")
    print(f"sram_area {areas['sram']:.1f} um2 {counts['sram']} macros")
    for master, (count, area) in sorted(blocks.items()):
        print(f"macro {master} {count} count {area:.1f} um2")
    print(f"own_area {own:.1f} um2 die {die_area:.1f} less {len(partitions)} partition outlines")
    print(f"utilization {100.0 * (areas['cells'] + areas['sram']) / own:.1f} % cells and SRAMs over the own area")
    # channels: partitions side by side in a row, by their lower edge
    by_row = defaultdict(list)
    for x, y, width, height, name in partitions:
        if x is None:
            continue
        by_row[round(y, 3)].append((x, width, name))
    widths = []
    for y in sorted(by_row):
        row = sorted(by_row[y])
        for (x, width, name), (next_x, _, next_name) in zip(row, row[1:]):
            widths.append((next_x - x - width, name, next_name))
    for gap, name, next_name in widths:
        print(f"channel {gap:.3f} um {name} to {next_name}")
    if widths:
        print(f"channel_widest {max(w for w, _, _ in widths):.3f} um of {len(widths)} channels")
        print(f"channel_narrowest {min(w for w, _, _ in widths):.3f} um")


if __name__ == "__main__":
    main()
