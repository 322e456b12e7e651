#!/usr/bin/env python3
"""The hand-off timing's worst slacks against sign-off's, per check, mode and corner.

Reads the figures of flow/handoff/timing.tcl ("CHECK MODE CORNER SLACK_PS ...") and the items
of sign-off's check slack in its report.json (setup, hold, output_setup and output_hold, each
/MODE/CORNER: at register pins and at output ports). Prints one row each with the difference.
Fails where a figure is missing on either side, where a line is not understood, or where the
hand-off timing reads a negative slack; the difference itself is a figure for the record.

usage: compare_signoff.py TIMING_FIGURES REPORT_JSON
"""
import json
import re
import sys

CHECKS = ("setup", "hold", "output_setup", "output_hold")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")


def fail(text):
    print(f"compare_signoff: FAIL {text}")
    sys.exit(1)


def handoff_figures(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in CHECKS:
                continue
            if len(words) < 4:
                fail(f"{path}: line not understood: {line.strip()}")
            found[(words[0], words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return found


def signoff_figures(path):
    """{(check, mode, corner): ps} from the slack check's items, and the run's verdict."""
    with open(path) as handle:
        report = json.load(handle)
    items = {item["name"]: item.get("text", "") for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    if not items:
        fail(f"{path} has no items of the check slack")
    found = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                text = items.get(f"{check}/{mode}/{corner.upper()}")
                if text:
                    number = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", text)
                    if not number:
                        fail(f"{path}: item {check}/{mode}/{corner.upper()} not understood: {text}")
                    found[(check, mode, corner)] = float(number.group(1)) * 1000
    return found, report.get("verdict", "?")


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    ours = handoff_figures(sys.argv[1])
    theirs, verdict = signoff_figures(sys.argv[2])
    misses = []
    print(f"sign-off report {sys.argv[2]} (verdict {verdict}); slack in ps")
    print(f"{'check':13} {'mode':6} {'corner':6} {'hand-off':>9} {'sign-off':>9} {'difference':>10}")
    for check in CHECKS:
        for mode in MODES:
            for corner in CORNERS:
                key = (check, mode, corner)
                a, b = ours.get(key), theirs.get(key)
                shown = [f"{v:9.1f}" if isinstance(v, float) else f"{'none':>9}" for v in (a, b)]
                diff = f"{a - b:10.1f}" if isinstance(a, float) and isinstance(b, float) else f"{'-':>10}"
                print(f"{check:13} {mode:6} {corner:6} {shown[0]} {shown[1]} {diff}")
                if key not in ours:
                    misses.append(f"{check} {mode} {corner}: no hand-off figure")
                elif isinstance(a, float) != isinstance(b, float):
                    misses.append(f"{check} {mode} {corner}: timed on one side only (hand-off {a}, sign-off {b})")
                if isinstance(a, float) and a < 0:
                    misses.append(f"{check} {mode} {corner}: hand-off slack {a:.1f} ps")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"compare_signoff: {0 if misses else 1} passed, {1 if misses else 0} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
