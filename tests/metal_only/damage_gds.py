"""Bad inputs for metal-only check 1, written from a good GDS.

usage: damage_gds.py GOOD.gds OUTDIR

Writes into OUTDIR:
1. moved.gds: GOOD with one standard-cell instance of the top cell moved by MOVE_UM in x (the
   first instance, by name order of its cell, whose cell is no filler, decap or tap cell);
2. unknown_layer.gds: GOOD with one box on UNKNOWN_LAYER, a layer that the kit's map lacks;
3. truncated.gds: the first half of GOOD's bytes.
Prints what it changed.
"""
import os
import re
import sys

import klayout.db as kdb

# four placement sites of the kit's 0.054 um grid
MOVE_UM = 0.216
# a layer number and datatype outside the kit's layer map
UNKNOWN_LAYER = (200, 0)
# physical-only cells, whose move would still differ but says less
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    good, outdir = sys.argv[1:3]
    os.makedirs(outdir, exist_ok=True)
    layout = kdb.Layout()
    layout.read(good)
    top = layout.top_cell()
    candidates = sorted(
        (layout.cell(i.cell_index).name, i.trans.disp.x, i.trans.disp.y, i)
        for i in top.each_inst()
        if not PHYSICAL.match(layout.cell(i.cell_index).name) and i.cell_inst.size() == 1)
    if not candidates:
        print(f"FAIL {good}: no instance to move in {top.name}")
        return 1
    name, x, y, instance = candidates[0]
    step = int(round(MOVE_UM / layout.dbu))
    instance.transform(kdb.Trans(step, 0))
    print(f"moved.gds: one instance of {name} in {top.name} moved from "
          f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {MOVE_UM} um in x")
    layout.write(os.path.join(outdir, "moved.gds"))
    instance.transform(kdb.Trans(-step, 0))

    index = layout.layer(*UNKNOWN_LAYER)
    top.shapes(index).insert(kdb.Box(0, 0, step, step))
    layout.write(os.path.join(outdir, "unknown_layer.gds"))
    print(f"unknown_layer.gds: one box on {UNKNOWN_LAYER[0]}/{UNKNOWN_LAYER[1]} in {top.name}")

    with open(good, "rb") as source:
        data = source.read()
    with open(os.path.join(outdir, "truncated.gds"), "wb") as target:
        target.write(data[:len(data) // 2])
    print(f"truncated.gds: {len(data) // 2} of {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
