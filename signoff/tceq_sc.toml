include = "signoff/tceq_sc.limits.toml"
design = "designs/tceq_sc.json"

[files]
synth = "build/tceq_sc/synth/synth.v"
def = "build/tceq_sc/final/final.def"
gds = "build/tceq_sc/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tceq_sc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tceq_sc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# port budgets of the partition, from the top floorplan (derivation in constraints/tceq_sc.func.sdc)
[[timing.port]]
name = "clk_dsp"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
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
