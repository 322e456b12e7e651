#!/usr/bin/env python3
"""Each port's worst slack under the generated constraints against the committed ones.

The generator records, per mode and corner, the worst slack through each port and its common
path credit under the committed SDC (the sign-off helper's reference pin); the hand-off timing
session records the same under the generated SDC. A port's slack less its credit must agree
within TOLERANCE_PS: the figures differ only in where the clock arrival comes from. A port
whose path is timed in one and not in the other, a missing record or an unread line fails.

usage: ports_compare.py LEVEL WORK TIMING_PORTS [--modes func shift] [--corners ss tt ff]
       WORK holds LEVEL.MODE.CORNER.ports (the generator's records)
"""
import argparse
import pathlib
import sys

# agreement of slack less credit, ps: the records carry three decimals
TOLERANCE_PS = 0.01


def fail(text):
    print(f"ports_compare: FAIL {text}")
    sys.exit(1)


def read_ref(path):
    """{(port, side): (slack, crpr) or None} from a generator record."""
    found = {}
    if not path.is_file():
        fail(f"no record {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] != "port" or len(words) not in (4, 5):
            fail(f"{path}:{number}: line not understood: {line}")
        found[(words[1], words[2])] = None if words[3] == "none" else (float(words[3]), float(words[4]))
    if not found:
        fail(f"{path} names no port")
    return found


def read_timing(path):
    """{scene: {(port, side): (slack, crpr) or None}} from the hand-off timing record."""
    found = {}
    if not path.is_file():
        fail(f"no record {path}")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] != "port" or len(words) not in (5, 6):
            fail(f"{path}:{number}: line not understood: {line}")
        value = None if words[4] == "none" else (float(words[4]), float(words[5]))
        found.setdefault(words[1], {})[(words[2], words[3])] = value
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("timing", type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()
    timing = read_timing(args.timing)
    misses = []
    print(f"{'mode':6} {'corner':6} {'ports':>5} {'paths':>6} {'worst diff ps':>13} {'most slack lost ps':>18}  port")
    for mode in args.modes:
        for corner in args.corners:
            scene = f"{mode}_{corner}"
            ref = read_ref(args.work / f"{args.level}.{mode}.{corner}.ports")
            gen = timing.get(scene)
            if gen is None:
                fail(f"the hand-off timing has no scene {scene}")
            if set(ref) != set(gen):
                fail(f"{scene}: the records name different ports: {sorted(set(ref) ^ set(gen))[:4]}")
            worst = 0.0
            lost = (0.0, "")
            paths = 0
            for key in sorted(ref):
                a, b = ref[key], gen[key]
                if (a is None) != (b is None):
                    misses.append(f"{scene} {key[0]} {key[1]}: timed in one record only ({a}, {b})")
                    continue
                if a is None:
                    continue
                paths += 1
                # the credit adds to a setup check's required time and takes from a hold check's
                sign = 1 if key[1] == "max" else -1
                base_a, base_b = a[0] - sign * a[1], b[0] - sign * b[1]
                diff = base_b - base_a
                if abs(diff) > abs(worst):
                    worst = diff
                if abs(diff) > TOLERANCE_PS:
                    misses.append(f"{scene} {key[0]} {key[1]}: slack less credit {base_b:.3f} ps against {base_a:.3f} ps")
                if a[0] - b[0] > lost[0]:
                    lost = (a[0] - b[0], f"{key[0]} {key[1]} (slack {a[0]:.1f} ps committed, {b[0]:.1f} ps generated)")
            print(f"{mode:6} {corner:6} {len(ref) // 2:5d} {paths:6d} {worst:13.3f} {lost[0]:18.3f}  {lost[1]}")
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    print(f"ports_compare: {0 if misses else 1} passed, {1 if misses else 0} failed ({len(misses)} port sides differ)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
