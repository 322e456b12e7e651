# the partition's sign-off settings that release 1.2's layout and the tap-save ECO of release 1.3
# share: modes, inserted scan, port budgets (signoff/tceq_sc.toml and signoff/tceq_sc_eco1.toml)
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
