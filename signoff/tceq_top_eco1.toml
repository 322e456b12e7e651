# release 1.3's top: release 1.2's top layout, with release 1.3's partition (the tap-save ECO) merged
# into its eight places; the design is the patched copy, whose top RTL equals release 1.2's
include = ["signoff/tceq_top.limits.toml", "signoff/tceq_top.supply.toml", "signoff/tceq_top.modes.toml", "signoff/tceq_top.common.toml", "signoff/tceq_top.tap64.toml"]
design = "designs/tceq_top_eco1.json"
patience = 4

[files]
synth = "build/tceq_top/synth/synth.v"
def = "build/eco1/tceq_top/final/final.def"
gds = "build/eco1/tceq_top/final/final.gds"

[[macro]]
name = "tceq_sc"
lef = "build/eco1/tceq_sc/views/tceq_sc.lef"
gds = "build/eco1/tceq_sc/final/final.gds"
lib = { slow = "build/eco1/tceq_sc/views/tceq_sc_ss.lib", typical = "build/eco1/tceq_sc/views/tceq_sc_tt.lib", fast = "build/eco1/tceq_sc/views/tceq_sc_ff.lib" }
report = "build/signoff/tceq_sc_eco1/report.json"

# release 1.2's top netlist (its base, rebuilt by make and held to its recorded sums by make base-check).
# The frozen check refuses a start layout equal to the final one ("frozen.start is the final layout
# itself"), and the top's own DEF is release 1.2's byte for byte, so the table starts from the
# netlist; make eco1-top-same proves the layout equal (placement, pins, outline, base layers)
[frozen]
start = "build/tceq_top/base/final/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top's own design stays release 1.2's: ports, netlist, clock tree and logic; only the partition's layout changes inside its eight places"

# the ECO's own targets: no cell added, removed or resized (a move is judged by make eco1-top-same)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# hresetn's synchronizer, whose two flops both take hresetn at their clear pins (releases 1.2 to 1.6)
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_rst_sync.rst_out_n", "u_ahb.u_rst_sync.stage1"]
reason = "hresetn asserts asynchronously and is released through tceq_rst_sync on hclk"
