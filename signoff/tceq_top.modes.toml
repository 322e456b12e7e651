# the top's modes and scan port budgets at the 1250 ps core period, which releases 1.2 and 1.3 share
# (signoff/tceq_top.toml and signoff/tceq_top_eco1.toml): the tester's chain ports in mode func get
# the constraints' 40% of the core period
[[mode]]
name = "func"
sdc = ["constraints/tceq_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tceq_top.shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
