#!/usr/bin/env python3
"""Power of both levels by group, from sign-off's power check (its power/instances.tsv and the
figures of its report.json), at TT with the workload's activity.

Every figure is sign-off's instances.tsv summed by group. A power session of the router on the
same inputs (flow/diag/clock_pins.tcl) only names the clock network's cells and splits the
clock pins' internal power out of the registers' and SRAMs' rows.

Exit 1 when a row cannot be classed, a table does not parse, the level's sums differ from its
report.json by more than the tolerance, or the top's power_mw is not the top's own instances
plus each partition at its own run plus the configuration's macro_mw.

usage: power_groups.py TOP_SIGNOFF SC_SIGNOFF TOP_PINS SC_PINS TOP_TOML OUT
"""
import csv
import json
import os
import re
import sys
import tomllib

# closing tolerance of every sum, mW (the brief's 0.01 mW)
TOLERANCE_MW = 0.01
PARTITION = "tceq_sc"
# the history macros and the tap store, whose master is TOP_STORE_MASTER (default release 1.4's)
SRAMS = ("fakeregfile_64x64", os.environ.get("TOP_STORE_MASTER") or "fakeram7_64x256")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_GATE = re.compile(r"^ICG")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
# the router's names: hold*, the port buffers input*/output*, the top's partition output buffers
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
PARTITION_BUFFER = re.compile(r"^partition")

GROUPS = [
    ("clock network", "clock buffers and inverters"),
    ("clock network", "clock gates"),
    ("clock network", "register clock pins"),
    ("clock network", "SRAM clock pins"),
    ("registers", "registers, less their clock pins"),
    ("combinational logic", "logic cells"),
    ("hold buffers", "hold buffers"),
    ("tie and port cells", "tie cells"),
    ("tie and port cells", "port buffers"),
    ("tie and port cells", "partition output buffers"),
    ("macros", "SRAMs, less their clock pins (Liberty)"),
    ("macros", "SRAMs, macro_mw of the configuration"),
    ("macros", "partitions, each at its own run"),
    ("fill, decap and taps", "fill, decap and tap cells"),
]


class Refused(Exception):
    pass


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise Refused(f"{path}: {error}")
    if not rows or any(column not in rows[0] for column in columns):
        raise Refused(f"{path}: no rows or not the columns {columns}")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (TypeError, ValueError):
        raise Refused(f"{path}: unparsed {key} in row {row.get('instance')}")


def figures(folder):
    path = f"{folder}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Refused(f"{path}: {error}")
    keys = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    found = report.get("figures", {})
    missing = [key for key in keys if key not in found]
    if missing:
        raise Refused(f"{path}: no figure {', '.join(missing)}")
    return {key: float(found[key]) for key in keys}


def classify(row, kinds, path):
    name, cell = row["instance"], row["cell"]
    if name not in kinds:
        raise Refused(f"{path}: {name} is not in the router's session")
    kind = kinds[name]["kind"]
    if cell == PARTITION:
        return "partitions, each at its own run"
    if cell in SRAMS:
        return "SRAMs, less their clock pins (Liberty)"
    if PHYSICAL.match(cell):
        return "fill, decap and tap cells"
    if not KIT_CELL.search(cell):
        raise Refused(f"{path}: {name} of cell {cell} cannot be classed")
    if kind == "clock cell":
        return "clock gates" if CLOCK_GATE.match(cell) else "clock buffers and inverters"
    if HOLD.match(name):
        return "hold buffers"
    if TIE.match(cell):
        return "tie cells"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if PARTITION_BUFFER.match(name):
        return "partition output buffers"
    if kind == "register":
        return "registers, less their clock pins"
    if kind == "other":
        return "logic cells"
    raise Refused(f"{path}: {name} of cell {cell} and kind {kind} cannot be classed")


def level_table(folder, pins_path):
    path = f"{folder}/power/instances.tsv"
    rows = read_tsv(path, ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    kinds = {row["instance"]: row for row in read_tsv(pins_path, ("instance", "kind", "clock_pin_w"))}
    table = {label: [0, 0.0, 0.0, 0.0] for _, label in GROUPS}
    partitions = 0
    for row in rows:
        values = [number(row, key, path) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        if abs(sum(values) - number(row, "total_w", path) * 1e3) > 1e-6:
            raise Refused(f"{path}: {row['instance']}: internal, switching and leakage do not sum to total")
        label = classify(row, kinds, path)
        if label == "partitions, each at its own run":
            partitions += 1
            if any(values):
                raise Refused(f"{path}: partition {row['instance']} carries power in the top's table")
            continue
        clock_pins = number(kinds[row["instance"]], "clock_pin_w", pins_path) * 1e3
        if clock_pins:
            pin_label = "SRAM clock pins" if row["cell"] in SRAMS else "register clock pins"
            if clock_pins > values[0] + 1e-9:
                raise Refused(f"{path}: {row['instance']}: clock pins above the internal power")
            table[pin_label][0] += 1
            table[pin_label][1] += clock_pins
            values[0] -= clock_pins
        entry = table[label]
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    return table, partitions, len(rows)


def close(label, measured, expected, failures):
    ok = abs(measured - expected) <= TOLERANCE_MW
    if not ok:
        failures.append(f"{label}: {measured:.3f} mW against {expected:.3f} mW")
    return ok


def main(argv):
    if len(argv) != 7:
        print(__doc__)
        return 2
    top_folder, sc_folder, top_pins, sc_pins, toml_path, out_path = argv[1:]
    try:
        top_figures, sc_figures = figures(top_folder), figures(sc_folder)
        top_table, partitions, top_rows = level_table(top_folder, top_pins)
        sc_table, sc_partitions, sc_rows = level_table(sc_folder, sc_pins)
        if sc_partitions:
            raise Refused("the partition's table holds a partition")
        try:
            with open(toml_path, "rb") as handle:
                macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Refused(f"{toml_path}: {error}")
        if sorted(macro_mw) != sorted(SRAMS):
            raise Refused(f"{toml_path}: macro_mw names {sorted(macro_mw)}, not {sorted(SRAMS)}")
    except Refused as error:
        print(f"power_groups: FAIL: {error}")
        return 1

    failures = []
    # the configuration's macro_mw, once an instance of each SRAM
    srams = {}
    with open(f"{top_folder}/power/instances.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in SRAMS:
                srams[row["cell"]] = srams.get(row["cell"], 0) + 1
    added = sum(count * float(macro_mw[cell]) for cell, count in srams.items())
    top_table["SRAMs, macro_mw of the configuration"] = [sum(srams.values()), 0.0, 0.0, 0.0]
    top_table["partitions, each at its own run"] = [partitions, 0.0, 0.0, 0.0]

    lines = []
    for level, table, own, rows in (("tceq_sc", sc_table, sc_figures, sc_rows),
                                     ("tceq_top", top_table, top_figures, top_rows)):
        sums = [sum(entry[index] for entry in table.values()) for index in (1, 2, 3)]
        close(f"{level} internal", sums[0], own["internal_power_mw"], failures)
        close(f"{level} switching", sums[1], own["switching_power_mw"], failures)
        close(f"{level} leakage", sums[2], own["leakage_power_mw"], failures)
        clock = sum(sum(table[label][1:]) for label in ("clock buffers and inverters", "clock gates"))
        registers = sum(table["registers, less their clock pins"][1:]) + table["register clock pins"][1]
        lines.append(f"{level}: {rows} rows of instances.tsv; internal {sums[0]:.3f}, switching "
                     f"{sums[1]:.3f}, leakage {sums[2]:.3f} mW against sign-off's "
                     f"{own['internal_power_mw']:.3f}, {own['switching_power_mw']:.3f}, "
                     f"{own['leakage_power_mw']:.3f} mW")
        lines.append(f"{level}: clock cells {clock:.3f} mW (sign-off's clock_power_mw "
                     f"{own['clock_power_mw']:.3f}); registers with their clock pins {registers:.3f} mW "
                     f"(sequential_power_mw {own['sequential_power_mw']:.3f})")

    own_top = sum(sum(entry[1:]) for entry in top_table.values())
    partition_mw = sc_figures["power_mw"]
    total = own_top + partitions * partition_mw + added
    close("tceq_top power_mw", total, top_figures["power_mw"], failures)
    macros = (sum(top_table["SRAMs, less their clock pins (Liberty)"][1:]) + top_table["SRAM clock pins"][1]
              + partitions * partition_mw + added)
    close("tceq_top macro_power_mw", macros, top_figures["macro_power_mw"], failures)
    close("tceq_sc power_mw", sum(sum(entry[1:]) for entry in sc_table.values()), sc_figures["power_mw"], failures)
    lines.append(f"tceq_top: power_mw {top_figures['power_mw']:.3f} mW = own instances {own_top:.3f} + "
                 f"{partitions} x partition {partition_mw:.3f} + macro_mw {added:.3f} = {total:.3f} mW")
    lines.append(f"tceq_top: macro_power_mw {top_figures['macro_power_mw']:.3f} mW = SRAMs' Liberty "
                 f"{macros - partitions * partition_mw - added:.3f} + partitions + macro_mw = {macros:.3f} mW")

    header = ("level", "group", "row", "cells", "internal", "switching", "leakage", "total")
    body = []
    for level, table, extra in (("tceq_sc", sc_table, {}),
                                ("tceq_top", top_table, {"SRAMs, macro_mw of the configuration": added,
                                                         "partitions, each at its own run": partitions * partition_mw})):
        for group, label in GROUPS:
            count, internal, switching, leakage = table[label]
            if not count:
                continue
            if label in extra:
                body.append((level, group, label, f"{count:,}", "-", "-", "-", f"{extra[label]:.3f}"))
                continue
            body.append((level, group, label, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}",
                         f"{leakage:.3f}", f"{internal + switching + leakage:.3f}"))
    widths = [max(len(str(row[index])) for row in body + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(out_path, "w") as out:
        out.write("generated by flow/diag/power_groups.py; mW at TT, workload activity\n\n")
        out.write(rule + "\n" + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
        for row in body:
            out.write("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n\n")
        for line in lines:
            out.write(line + "\n")
    for line in lines:
        print(line)
    if failures:
        for failure in failures:
            print(f"power_groups: FAIL: {failure}")
        return 1
    print(f"power_groups: PASS, sums close to {TOLERANCE_MW} mW; table in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
