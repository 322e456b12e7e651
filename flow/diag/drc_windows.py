#!/usr/bin/env python3
"""Windows that a sign-off DRC run checked, from the window GDS files in its drc/ folder.

usage: drc_windows.py DRC_FOLDER...   (a klayout-enabled Python, $PYTHON_EXE)
A window GDS holds the die's outline (layer 235) and the shapes of one window with a margin, some
of which run past it (rails, straps); a window's centre is the median of its layers' box centres,
in um. Prints one line a window (run, window, centre x, centre y) and a count a run. A folder with
no window GDS, or a window with no shape, is an error (exit 1).
"""
import pathlib
import statistics
import sys

import klayout.db as db

# the die's outline layer in the kit's layer map
OUTLINE_LAYER = 235


def windows(folder):
    found = []
    for path in sorted(pathlib.Path(folder).glob("window*.gds"), key=lambda p: int(p.stem[6:])):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"drc_windows: {path} holds no cell")
        xs, ys = [], []
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == OUTLINE_LAYER:
                continue
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox()
            xs.append((box.left + box.right) / 2 * layout.dbu)
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
        if not xs:
            raise SystemExit(f"drc_windows: {path} holds no shape")
        found.append((path.stem, statistics.median(xs), statistics.median(ys)))
    if not found:
        raise SystemExit(f"drc_windows: no window GDS in {folder}")
    return found


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    for folder in sys.argv[1:]:
        rows = windows(folder)
        for name, x, y in rows:
            print(f"{folder} {name} {x:.1f} {y:.1f}")
        print(f"{folder}: {len(rows)} windows")


if __name__ == "__main__":
    main()
