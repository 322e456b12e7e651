#!/usr/bin/env python3
"""What changed in a hand-off from a released one.

usage: changes.py record DIR > SUMS       sums of a released hand-off folder
       changes.py compare SUMS DIR [RELEASE [EXPECT]]
                                          each file of DIR against the release (named RELEASE,
                                          default 1.0): equal, changed or new; with EXPECT, each
                                          file's state against the one expected, with its reason

A sum is the sha256 of the file and, for a constraint file, the sha256 of its lines without the '#'
comments, whose header names the commit of the tree that wrote it. A file of the release that is
missing from DIR, a line of SUMS that does not parse or an unreadable file is an error (exit 1).
EXPECT holds one rule a line, 'PATTERN STATE REASON': a shell pattern of file names, the state
expected (equal, changed or new) and why; the first rule whose pattern matches a name applies. A file
that no rule names, a state other than the expected one, or a line that does not parse is an error.
"""
import fnmatch
import hashlib
import pathlib
import sys

STATES = ("equal", "changed", "new")


def sums(path):
    data = path.read_bytes()
    whole = hashlib.sha256(data).hexdigest()
    if path.suffix != ".sdc":
        return whole, whole
    body = b"\n".join(line for line in data.split(b"\n") if not line.lstrip().startswith(b"#"))
    return whole, hashlib.sha256(body).hexdigest()


def files(folder):
    names = sorted(p for p in folder.iterdir() if p.is_file() and p.name != "MANIFEST.txt")
    if not names:
        raise SystemExit(f"changes: FAIL {folder} holds no file")
    return names


def record(folder):
    for path in files(folder):
        whole, body = sums(path)
        print(f"{path.name} {whole} {body}")


def read_sums(text, source):
    released = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or any(len(f) != 64 for f in fields[1:]):
            raise SystemExit(f"changes: FAIL {source}:{number} does not parse: {line}")
        released[fields[0]] = (fields[1], fields[2])
    if not released:
        raise SystemExit(f"changes: FAIL {source} holds no sum")
    return released


def read_expect(path):
    rules = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in STATES:
            raise SystemExit(f"changes: FAIL {path}:{number} does not parse: {line}")
        rules.append(tuple(fields))
    if not rules:
        raise SystemExit(f"changes: FAIL {path} holds no rule")
    return rules


def compare(sums_file, folder, release, expect_file=None):
    released = read_sums(pathlib.Path(sums_file).read_text(), sums_file)
    rules = read_expect(expect_file) if expect_file else None
    present = {p.name: p for p in files(folder)}
    counts = {"equal": 0, "changed": 0, "new": 0}
    wrong = []
    print(f"# against release {release}: equal (same bytes, or a constraint file the same but for its header), changed, or new"
          + ("; each with the state expected and its reason" if rules else ""))
    for name, path in sorted(present.items()):
        whole, body = sums(path)
        if name not in released:
            state = "new"
        elif released[name][0] == whole or released[name][1] == body:
            state = "equal"
        else:
            state = "changed"
        counts[state] += 1
        if rules is None:
            print(f"{name} {state}")
            continue
        rule = next((r for r in rules if fnmatch.fnmatchcase(name, r[0])), None)
        if rule is None:
            wrong.append(name)
            print(f"{name} {state}, no expected state: FAIL")
        elif rule[1] != state:
            wrong.append(name)
            print(f"{name} {state}, expected {rule[1]} ({rule[2]}): FAIL")
        else:
            print(f"{name} {state}: {rule[2]}")
    missing = sorted(set(released) - set(present))
    for name in missing:
        print(f"{name} missing")
    print(f"# {counts['equal']} equal, {counts['changed']} changed, {counts['new']} new, {len(missing)} missing")
    if rules is not None:
        print(f"# {len(present) - len(wrong)} of {len(present)} as expected" + (f"; not as expected: {' '.join(wrong)}" if wrong else ""))
    return 1 if missing or wrong else 0


def main(argv):
    if len(argv) == 3 and argv[1] == "record":
        record(pathlib.Path(argv[2]))
        return 0
    if len(argv) in (4, 5, 6) and argv[1] == "compare":
        return compare(argv[2], pathlib.Path(argv[3]), argv[4] if len(argv) >= 5 else "1.0", argv[5] if len(argv) == 6 else None)
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
