# release 1.2's top: its layout, with release 1.2's partition in its eight places
include = ["signoff/tceq_top.limits.toml", "signoff/tceq_top.supply.toml", "signoff/tceq_top.modes.toml", "signoff/tceq_top.common.toml", "signoff/tceq_top.tap64.toml"]
design = "designs/tceq_top.json"
patience = 4

[files]
synth = "build/tceq_top/synth/synth.v"
def = "build/tceq_top/final/final.def"
gds = "build/tceq_top/final/final.gds"

[[macro]]
name = "tceq_sc"
lef = "build/tceq_sc/views/tceq_sc.lef"
gds = "build/tceq_sc/final/final.gds"
lib = { slow = "build/tceq_sc/views/tceq_sc_ss.lib", typical = "build/tceq_sc/views/tceq_sc_tt.lib", fast = "build/tceq_sc/views/tceq_sc_ff.lib" }

# hresetn's synchronizer, whose two flops both take hresetn at their clear pins (releases 1.2 to 1.6)
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_rst_sync.rst_out_n", "u_ahb.u_rst_sync.stage1"]
reason = "hresetn asserts asynchronously and is released through tceq_rst_sync on hclk"
