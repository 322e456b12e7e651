#!/usr/bin/env python3
"""Whether the level's corner extractions are one set of parasitics.

ASAP7 has one set of RC rules, so the flow's extraction at SS, TT and FF must give the same
SPEF: the same lines, with each resistance within R_TOL_OHM and each capacitance within
C_TOL_PF of the first file's. Then one SPEF serves every corner of the hand-off. Prints the
lines that differ and the largest differences; fails where a line differs in more than its
last figure, a figure differs by more than its tolerance, or a file is missing.

usage: spef_compare.py FIRST.spef OTHER.spef...
"""
import sys

# rounding of the extractor's output, far below a ps: 0.01 ohm and 0.001 fF
R_TOL_OHM = 0.01
C_TOL_PF = 1e-6


def fail(text):
    print(f"spef_compare: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# the kind of figure that ends each line of a section: C under *CAP, R under *RES
SECTIONS = {"*CAP": "C", "*RES": "R", "*CONN": None, "*END": None, "*NAME_MAP": None, "*PORTS": None}


def compare(first, other, name_a, name_b):
    """(lines differing, largest R difference ohm, largest C difference pF, misses)."""
    if len(first) != len(other):
        return 0, 0.0, 0.0, [f"{name_b} has {len(other)} lines, {name_a} {len(first)}"]
    section = None
    differing = 0
    largest = {"R": 0.0, "C": 0.0}
    misses = []
    for number, (a, b) in enumerate(zip(first, other), 1):
        head = a.split()[0] if a.split() else ""
        kind = section
        if head in SECTIONS:
            section = kind = SECTIONS[head]
        elif head == "*D_NET":
            section, kind = None, "C"  # the net's total capacitance
        elif head.startswith("*") and not head[1:].isdigit():
            kind = None
        if a == b:
            continue
        differing += 1
        words_a, words_b = a.split(), b.split()
        if words_a[:-1] != words_b[:-1] or kind is None:
            misses.append(f"line {number} differs in more than a figure: '{a}' and '{b}'")
            continue
        try:
            value_a, value_b = float(words_a[-1]), float(words_b[-1])
        except ValueError:
            misses.append(f"line {number}: no figure: '{a}' and '{b}'")
            continue
        diff = abs(value_a - value_b)
        largest[kind] = max(largest[kind], diff)
        if diff > (R_TOL_OHM if kind == "R" else C_TOL_PF):
            misses.append(f"line {number}: {kind} {value_a} against {value_b}")
    return differing, largest["R"], largest["C"], misses


def main():
    if len(sys.argv) < 3:
        fail("usage: spef_compare.py FIRST.spef OTHER.spef...")
    first = read(sys.argv[1])
    if not first or not first[0].startswith("*SPEF"):
        fail(f"{sys.argv[1]} is no SPEF")
    failed = 0
    for path in sys.argv[2:]:
        differing, r_diff, c_diff, misses = compare(first, read(path), sys.argv[1], path)
        print(f"{path} against {sys.argv[1]}: {len(first)} lines, {differing} differ; "
              f"largest difference {r_diff:.4g} ohm, {c_diff * 1000:.4g} fF")
        for miss in misses[:10]:
            print(f"FAIL {miss}")
        failed += bool(misses)
    print(f"spef_compare: {len(sys.argv) - 2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
