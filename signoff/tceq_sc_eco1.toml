# release 1.3's partition: the tap-save change, a metal-only ECO through spare cells on release 1.2's
# routed partition (eco/eco1.patch, eco/eco1.sc.list); design, bench and synthesis are the patched copy
include = ["signoff/tceq_sc.limits.toml", "signoff/tceq_sc.modes.toml", "signoff/tceq_sc.common.toml"]
design = "designs/tceq_sc_eco1.json"

[files]
synth = "build/eco1/tceq_sc/synth/synth.v"
def = "build/eco1/tceq_sc/final/final.def"
gds = "build/eco1/tceq_sc/final/final.gds"

# release 1.2's partition, rebuilt by make and held to its recorded sums (make base-check)
[frozen]
start = "build/tceq_sc/final/final.def"
keep = ["pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a change after tape-out: only metal and vias may change, and every cell keeps its master, place and orientation"

# the ECO's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# faults of the change, each planted in its patch: the new bench run save_adapt must fail on each
[[fault]]
patch = "eco/faults/save_window_cut.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "eco/faults/save_window_saving_only.patch"
build = "make eco1-source"
fails = "bench"

[[fault]]
patch = "eco/faults/save_window_command_only.patch"
build = "make eco1-source"
fails = "bench"
