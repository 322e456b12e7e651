include = ["signoff/tceq_top.limits.toml", "signoff/tceq_top.supply.toml"]
design = "designs/tceq_top.json"
patience = 4

[files]
synth = "build/tceq_top/synth/synth.v"
def = "build/tceq_top/final/final.def"
gds = "build/tceq_top/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tceq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tceq_top.shift.sdc"]

[routing]
top_supply_layer = "M9"

[limits]
# the top's share of the 3% static drop, down to the partitions' supply pins
ir_drop_pct = 1.2

[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram7_64x256 = 3.0

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "tceq_sc"
lef = "build/tceq_sc/views/tceq_sc.lef"
gds = "build/tceq_sc/final/final.gds"
lib = { slow = "build/tceq_sc/views/tceq_sc_ss.lib", typical = "build/tceq_sc/views/tceq_sc_tt.lib", fast = "build/tceq_sc/views/tceq_sc_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# drivers and loads chosen in constraints/tceq_top.func.sdc; scan and alignment budgets are the design's own
[[timing.port]]
name = "clk_dsp"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "div_align"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 9
