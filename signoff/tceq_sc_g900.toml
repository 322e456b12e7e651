# release 1.4's partition: speed grade g900, release 1.3's function (the grade's copy: eco/eco1.patch,
# then grade/g900.patch) at a 1110 ps core period (900 MHz), a new all-layer layout in build/g900
# with release 1.3's pins, pin order and outline
include = ["signoff/tceq_sc.limits.toml", "signoff/tceq_sc.common.toml"]
design = "designs/tceq_sc_g900.json"

[files]
synth = "build/g900/tceq_sc/synth/synth.v"
def = "build/g900/tceq_sc/final/final.def"
gds = "build/g900/tceq_sc/final/final.gds"

# the func constraints at the grade's period (TCEQ_DSP_PERIOD_PS, ps); shift stays at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/tceq_sc.func.sdc"]
vars = { TCEQ_DSP_PERIOD_PS = "1110" }

[[mode]]
name = "shift"
sdc = ["constraints/tceq_sc.shift.sdc"]

# port budgets: the constraints' 40% of the grade's periods (888.0 ps on clk_half, 444.0 ps on clk_dsp)
[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 0.888]
output_ns = [0.0, 0.888]

[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.888]
output_ns = [0.0, 0.888]

[[timing.port]]
name = "sts_busy"
modes = ["func"]
output_ns = [0.0, 0.888]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drop-in: release 1.3's pins, pin order and outline. The start is built in build/frozen (make frozen-starts,
# grade/frozen_start.py): release 1.3's die, rows and pins from signoff/frozen/tceq_sc_release13.txt
# with the components of this build's final DEF, since the check reads the start as a netlist too;
# no component is kept
[frozen]
start = "build/frozen/tceq_sc_release13.def"
keep = ["pins", "pin_order", "outline"]
reason = "a speed grade drops into release 1.3's chip floorplan: the partition keeps its pins, their order and its outline"

# the grade's period
[[goal]]
figure = "period_ns"
max = 1.111

# release 1.3's faults of the tap-save change, planted in eco/eco1.patch, which the grade's copy applies
[[fault]]
patch = "eco/faults/save_window_cut.patch"
build = "make g900-source"
fails = "bench"

[[fault]]
patch = "eco/faults/save_window_saving_only.patch"
build = "make g900-source"
fails = "bench"

[[fault]]
patch = "eco/faults/save_window_command_only.patch"
build = "make g900-source"
fails = "bench"

# the grade's faults of a reset during a save (design review K1), planted in grade/g900.patch
[[fault]]
patch = "grade/faults/reset_save_goes_on.patch"
build = "make g900-source"
fails = "bench"

[[fault]]
patch = "grade/faults/reset_fir_taps_kept.patch"
build = "make g900-source"
fails = "bench"

[[fault]]
patch = "grade/faults/reset_accumulators_kept.patch"
build = "make g900-source"
fails = "bench"
