"""Bad input for metal-only checks 2 and 3, written from a good DEF.

usage: damage_def.py GOOD.def BAD.def

BAD is GOOD with two components changed:
1. moved: the first placed component, by name, that is no filler, decap or tap cell, moved by
   MOVE_SITES placement sites in x;
2. resized: the first component, by name, whose master matches RESIZE_FROM, given the master
   RESIZE_TO of the same threshold.
Every other byte is GOOD's. Prints what it changed; exits 1 when it finds no component to change.
"""
import re
import sys

# the kit's placement site is 0.054 um wide; the DEF gives UNITS DISTANCE MICRONS
SITE_UM = 0.054
MOVE_SITES = 4
RESIZE_FROM = re.compile(r"^BUFx2_(ASAP7_75t_\w+)$")
RESIZE_TO = r"BUFx4_\1"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) .*)$")


def main():
    good, bad = sys.argv[1:3]
    lines = open(good).read().split("\n")
    units = None
    moved = resized = None
    start = end = None
    for number, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            start = number
        if line.startswith("END COMPONENTS"):
            end = number
            break
    if units is None or start is None or end is None:
        print(f"FAIL {good}: no UNITS or COMPONENTS section")
        return 1
    rows = []
    for number in range(start + 1, end):
        match = COMPONENT.match(lines[number])
        if match:
            rows.append((match.group(2), number, match))
    rows.sort()
    for name, number, match in rows:
        if moved is None and not PHYSICAL.match(match.group(3)):
            step = int(round(SITE_UM * MOVE_SITES * units))
            x = int(match.group(4)) + step
            lines[number] = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}"
            moved = f"moved {name} ({match.group(3)}) from x {match.group(4)} to {x} (DEF units of 1/{units} um)"
            continue
        if resized is None and RESIZE_FROM.match(match.group(3)):
            master = RESIZE_FROM.sub(RESIZE_TO, match.group(3))
            lines[number] = lines[number].replace(f" {match.group(3)} ", f" {master} ", 1)
            resized = f"resized {name} from {match.group(3)} to {master}"
        if moved and resized:
            break
    if not (moved and resized):
        print(f"FAIL {good}: found no component to move or to resize")
        return 1
    open(bad, "w").write("\n".join(lines))
    print(f"{bad}: {moved}; {resized}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
