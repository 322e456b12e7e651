# the tap store of releases 1.2 to 1.4: one fakeram7_64x256, at the requirements' 3 mW
# (signoff/tceq_top.toml, signoff/tceq_top_eco1.toml, signoff/tceq_top_g900.toml)
[power]
macro_mw.fakeram7_64x256 = 3.0

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
