#!/usr/bin/env python3
"""Read-back of the hand-off folder's files that no timer reads: the list, the manifest, the
layouts, the SPEF headers, the generated constraints' headers and text (no sign-off helper, no test
of the environment: '::env', 'env(' or 'info exists') and the crossing table.

usage: readback.py DIR FILES
  FILES: the hand-off's file list, one "NAME WHAT" a line (flow/handoff/files.sh)
Prints "readback: FAIL ..." for each miss and ends with the count; exits 1 on a miss.
"""
import hashlib
import pathlib
import re
import sys

# the partition and its copies in the top (floorplan: eight partitions)
PARTITION = "tceq_sc"
PARTITION_COPIES = 8
# cells with no layout in the top: the kit's SRAMs ship none (the top's GDS writer allows them empty)
EMPTY_ALLOWED = re.compile(r"^fake")
GENERATOR = "flow/handoff/constraints.tcl"

passes = 0
misses = 0


def miss(text):
    global misses
    print(f"readback: FAIL {text}")
    misses += 1


def ok(text):
    global passes
    print(f"readback: pass {text}")
    passes += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_present(folder, names):
    present = []
    for name in names:
        path = folder / name
        if not path.is_file():
            miss(f"{name}: missing")
        elif path.stat().st_size == 0:
            miss(f"{name}: empty")
        else:
            present.append(name)
    if len(present) == len(names):
        ok(f"all {len(names)} files present and non-empty")
    return present


def check_manifest(folder, names, present):
    manifest = folder / "MANIFEST.txt"
    if not manifest.is_file():
        miss("MANIFEST.txt: missing")
        return
    listed = {}
    for line in manifest.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and re.fullmatch(r"[0-9a-f]{64}", words[2]):
            listed[words[0]] = (int(words[1]), words[2])
    wrong = 0
    for name in names:
        if name not in listed:
            miss(f"MANIFEST.txt does not list {name}")
            wrong += 1
        elif name in present:
            size, digest = listed[name]
            path = folder / name
            if path.stat().st_size != size or sha256(path) != digest:
                miss(f"{name}: size or sha256 differs from MANIFEST.txt")
                wrong += 1
    extra = sorted(set(listed) - set(names))
    if extra:
        miss(f"MANIFEST.txt lists files outside the hand-off list: {extra[:3]}")
        wrong += 1
    if not wrong:
        ok(f"MANIFEST.txt: {len(names)} files, sizes and sha256 agree")


def check_gds(folder, level):
    try:
        import klayout.db as kdb
    except ImportError as error:
        miss(f"{level}.gds: the klayout module is not there to read it ({error})")
        return
    layout = kdb.Layout()
    try:
        layout.read(str(folder / f"{level}.gds"))
    except RuntimeError as error:
        miss(f"{level}.gds: unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss(f"{level}.gds: top cells {tops}, not [{level}]")
        return
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    if unexpected:
        miss(f"{level}.gds: cells without layout: {unexpected[:5]}")
        return
    note = ""
    if level != PARTITION:
        top = layout.cell(level)
        copies = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
        partition = layout.cell(PARTITION)
        if copies != PARTITION_COPIES or partition is None or partition.is_empty():
            miss(f"{level}.gds: {copies} placements of {PARTITION} (needs {PARTITION_COPIES} with layout)")
            return
        note = f", {copies} copies of {PARTITION} with layout, empty: {empty}"
    box = layout.cell(level).bbox()
    ok(f"{level}.gds: top cell {level}, {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um{note}")


def check_spef(folder, level):
    with open(folder / f"{level}.spef") as handle:
        head = [next(handle, "") for _ in range(3)]
    if not head[0].startswith("*SPEF") or f'*DESIGN "{level}"' not in head[1]:
        miss(f"{level}.spef: header is not a SPEF of {level}: {head[:2]}")
    else:
        ok(f"{level}.spef: SPEF of {level}")


def check_sdc(folder, name):
    lines = (folder / name).read_text().splitlines()
    if not lines or GENERATOR not in lines[0] or not re.search(r"commit [0-9a-f]{7,}", "\n".join(lines[:3])):
        miss(f"{name}: the header names no generator {GENERATOR} and commit")
        return False
    code = [line for line in lines if not line.lstrip().startswith("#")]
    if any(re.match(r"\s*source\s", line) or re.search(r"at_mean_arrival|mean_clock_arrival|-reference_pin", line)
           for line in code):
        miss(f"{name}: still reads the sign-off helper or a reference pin")
        return False
    tests = [line.strip() for line in code if re.search(r"::env|\benv\(|info\s+exists", line)]
    if tests:
        miss(f"{name}: tests a setting outside the file: {tests[0]}")
        return False
    return True


def check_crossings(folder):
    text = (folder / "crossings.txt").read_text()
    found = re.search(r"^crossings: (\d+) passed, (\d+) failed$", text, re.M)
    if not found:
        miss("crossings.txt: no closing line 'crossings: N passed, N failed'")
    elif found.group(2) != "0" or found.group(1) == "0":
        miss(f"crossings.txt: {found.group(0)}")
    else:
        ok(f"crossings.txt: {found.group(0)}")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    folder = pathlib.Path(sys.argv[1])
    names = [line.split()[0] for line in pathlib.Path(sys.argv[2]).read_text().splitlines() if line.strip()]
    if not names:
        miss("the file list is empty")
    present = check_present(folder, names)
    check_manifest(folder, names, present)
    sdc_ok = 0
    sdcs = [name for name in names if name.endswith(".sdc")]
    for name in names:
        if name not in present:
            continue
        if name.endswith(".gds"):
            check_gds(folder, name[:-4])
        elif name.endswith(".spef"):
            check_spef(folder, name[:-5])
        elif name.endswith(".sdc"):
            sdc_ok += check_sdc(folder, name)
        elif name == "crossings.txt":
            check_crossings(folder)
    if sdcs and sdc_ok == len(sdcs):
        ok(f"{len(sdcs)} constraint files name {GENERATOR} and a commit, read no helper and test no setting")
    print(f"readback files: {passes} passed, {misses} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
