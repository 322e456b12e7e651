# release 1.2's partition: the layout that make builds from rtl/ (the base of release 1.3's ECO)
include = ["signoff/tceq_sc.limits.toml", "signoff/tceq_sc.modes.toml", "signoff/tceq_sc.common.toml"]
design = "designs/tceq_sc.json"

[files]
synth = "build/tceq_sc/synth/synth.v"
def = "build/tceq_sc/final/final.def"
gds = "build/tceq_sc/final/final.gds"
