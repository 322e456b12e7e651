# the partition's sign-off settings that every release and speed grade shares: inserted scan,
# drivers and loads (signoff/tceq_sc.toml, signoff/tceq_sc_eco1.toml, signoff/tceq_sc_g900.toml)

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# drivers and loads chosen in constraints/tceq_sc.func.sdc

[[timing.port]]
name = "clk_dsp"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 9
