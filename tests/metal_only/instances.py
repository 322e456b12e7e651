"""Metal-only check 2: two DEFs hold the same components, each with the same master, placement
status, location and orientation.

usage: instances.py BEFORE.def AFTER.def

Reads the COMPONENTS section of each DEF (a component may span lines; it ends at ';'). Locations
are compared in microns, through each file's UNITS DISTANCE MICRONS. Lists the first SHOW
differences and their count by kind; exit 0 only when there is none. Exit 1 on a difference, on a
file that can't be read, on a DEF without a COMPONENTS section, on a section whose count disagrees
with its header, on a component line that does not parse and on a name given twice.
"""
import sys
from fractions import Fraction

# differences printed before the count
SHOW = 20
# placement statuses of a component in DEF 5.8
STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def statements(lines):
    """Yield each ';'-ended statement of the lines as a list of tokens."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        yield tokens


def read_components(path):
    """name -> (master, status, (x um, y um) or None, orientation or None)."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: can't be read: {error}")
    units = None
    declared = None
    components = {}
    with handle:
        section = []
        in_section = False
        for line in handle:
            head = line.split()[:1]
            if not in_section:
                if head == ["UNITS"]:
                    words = line.replace(";", " ").split()
                    units = int(words[3])
                elif head == ["COMPONENTS"]:
                    declared = int(line.replace(";", " ").split()[1])
                    in_section = True
            elif head == ["END"] and line.split()[1:2] == ["COMPONENTS"]:
                break
            else:
                section.append(line)
        else:
            if in_section:
                fail(f"{path}: COMPONENTS section has no END")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS line before COMPONENTS")
    for tokens in statements(section):
        if len(tokens) < 3 or tokens[0] != "-":
            fail(f"{path}: component statement does not parse: {' '.join(tokens)[:160]}")
        name, master = tokens[1], tokens[2]
        status = location = orientation = None
        index = 3
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in STATUSES:
                status = tokens[index + 1]
                if status != "UNPLACED":
                    point = tokens[index + 2:index + 7]
                    if len(point) != 5 or point[0] != "(" or point[3] != ")" or point[4] not in ORIENTATIONS:
                        fail(f"{path}: {name}: placement does not parse: {' '.join(tokens)[:160]}")
                    location = (Fraction(int(point[1]), units), Fraction(int(point[2]), units))
                    orientation = point[4]
                    index += 7
                    continue
            index += 1
        if status is None:
            status = "UNPLACED"
        if name in components:
            fail(f"{path}: component {name} given twice")
        components[name] = (master, status, location, orientation)
    if len(components) != declared:
        fail(f"{path}: COMPONENTS {declared} declared, {len(components)} read")
    return components


def where(location):
    if location is None:
        return "no location"
    return f"({float(location[0]):.3f}, {float(location[1]):.3f}) um"


def main():
    if len(sys.argv) != 3:
        fail("usage: instances.py BEFORE.def AFTER.def")
    before_path, after_path = sys.argv[1:]
    before = read_components(before_path)
    after = read_components(after_path)
    print(f"components: {len(before)} in {before_path}, {len(after)} in {after_path}")
    differences = []
    for name in sorted(before.keys() - after.keys()):
        differences.append(("missing", f"{name} ({before[name][0]}) is missing from AFTER"))
    for name in sorted(after.keys() - before.keys()):
        differences.append(("added", f"{name} ({after[name][0]}) is new in AFTER"))
    for name in sorted(before.keys() & after.keys()):
        (master_a, status_a, location_a, orient_a) = before[name]
        (master_b, status_b, location_b, orient_b) = after[name]
        if master_a != master_b:
            differences.append(("master", f"{name}: master {master_a} -> {master_b}"))
        if status_a != status_b:
            differences.append(("status", f"{name}: status {status_a} -> {status_b}"))
        if location_a != location_b:
            differences.append(("location", f"{name}: location {where(location_a)} -> {where(location_b)}"))
        if orient_a != orient_b:
            differences.append(("orientation", f"{name}: orientation {orient_a} -> {orient_b}"))
    if not differences:
        print(f"PASS instances: {len(before)} components, same names, masters, statuses, "
              "locations and orientations")
        return 0
    for _, text in differences[:SHOW]:
        print(f"  {text}")
    kinds = {}
    for kind, _ in differences:
        kinds[kind] = kinds.get(kind, 0) + 1
    by_kind = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"FAIL instances: {len(differences)} differences ({by_kind}); first {min(SHOW, len(differences))} listed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
