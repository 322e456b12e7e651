# the partition's modes and port budgets at the 1250 ps core period, which releases 1.2 and 1.3
# share (signoff/tceq_sc.toml and signoff/tceq_sc_eco1.toml): the constraints' shares of the period
# (port budgets from the top floorplan, derivation in constraints/tceq_sc.func.sdc)

[[mode]]
name = "func"
sdc = ["constraints/tceq_sc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tceq_sc.shift.sdc"]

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
