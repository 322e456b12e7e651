"""Metal-only check 3: two DEFs are equal apart from their headers.

usage: def_equal.py BEFORE.def AFTER.def

Skipped: in the lines before the first ROW or COMPONENTS line, the header statements (HEADER:
VERSION, DIVIDERCHAR, BUSBITCHARS, DESIGN, TECHNOLOGY, HISTORY), comment lines (#) and blank
lines. Every other line before it (UNITS, DIEAREA, PROPERTYDEFINITIONS and the like) and every line
from it to the end is compared byte for byte, in order. The skipped lines of each file are printed.
Exit 0 only when the compared lines are equal; exit 1 on a difference, on a file that can't be read
and on a file with no ROW or COMPONENTS line. The first SHOW differing lines are listed, then their
count.
"""
import sys
from itertools import zip_longest

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY")
# the statements whose first line ends the header
BODY_START = ("ROW", "COMPONENTS")
SHOW = 20


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def compared_lines(path, skipped):
    """Yield (line number, line) of every compared line; append skipped ones to skipped."""
    try:
        handle = open(path, "rb")
    except OSError as error:
        fail(f"{path}: can't be read: {error}")
    in_body = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip(b"\n")
            words = line.split()
            first = words[0].decode(errors="replace") if words else ""
            if not in_body:
                if first in BODY_START:
                    in_body = True
                elif not words or first.startswith("#") or first in HEADER:
                    skipped.append((number, line.decode(errors="replace")))
                    continue
            yield number, line
    if not in_body:
        fail(f"{path}: no ROW or COMPONENTS line")


def main():
    if len(sys.argv) != 3:
        fail("usage: def_equal.py BEFORE.def AFTER.def")
    before_path, after_path = sys.argv[1:]
    skipped_before, skipped_after = [], []
    differences = 0
    compared = 0
    shown = []
    for pair_before, pair_after in zip_longest(compared_lines(before_path, skipped_before),
                                               compared_lines(after_path, skipped_after)):
        compared += 1
        if pair_before is not None and pair_after is not None and pair_before[1] == pair_after[1]:
            continue
        differences += 1
        if len(shown) < SHOW:
            shown.append((pair_before, pair_after))
    for path, skipped in ((before_path, skipped_before), (after_path, skipped_after)):
        print(f"skipped in {path}: " + " | ".join(f"line {n}: {text.strip()}" for n, text in skipped))
    if not differences:
        print(f"PASS DEF equal: {compared} lines after the header equal")
        return 0
    for pair_before, pair_after in shown:
        left = f"line {pair_before[0]}: {pair_before[1].decode(errors='replace')[:100]}" if pair_before else "(ended)"
        right = f"line {pair_after[0]}: {pair_after[1].decode(errors='replace')[:100]}" if pair_after else "(ended)"
        print(f"  BEFORE {left}\n  AFTER  {right}")
    print(f"FAIL DEF equal: {differences} of {compared} compared line pairs differ; "
          f"first {len(shown)} listed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
