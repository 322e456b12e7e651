#!/usr/bin/env python3
"""Prints the RTL files of a level: the design's list where it stands, else the package,
the wrappers and the level's modules found in rtl/."""
import glob
import json
import os
import sys

name = sys.argv[1]
design = os.path.join("designs", name + ".json")
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = ["rtl/tceq_pkg.sv", "rtl/tceq_icg.sv", "rtl/tceq_sync.sv", "rtl/tceq_rst_sync.sv"]
    if name == "tceq_sc":
        files += sorted(glob.glob("rtl/sc_*.sv")) + ["rtl/tceq_sc.sv"]
    else:
        own = [f for f in sorted(glob.glob("rtl/*.sv")) if f not in files]
        files += own
print(" ".join(f for f in files if os.path.exists(f)))
