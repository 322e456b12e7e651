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

[limits]
# the partition's share of the 3% static drop; the top takes 1.2% down to its pins
ir_drop_pct = 1.8

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"
