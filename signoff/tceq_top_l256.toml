# release 1.6's top: the derivative l256, a hub for up to 256 leaves, with the tap store in eight
# fakeram7_256x32 at one address on an outline sized by the 52% rule, around release 1.4's partition
# in its eight places
include = ["signoff/tceq_top_l256.limits.toml", "signoff/tceq_top_l256.supply.toml", "signoff/tceq_top.common.toml"]
design = "designs/tceq_top_l256.json"
patience = 4

[files]
synth = "build/l256/tceq_top/synth/synth.v"
def = "build/l256/tceq_top/final/final.def"
gds = "build/l256/tceq_top/final/final.gds"

# release 1.4's partition, unchanged
[[macro]]
name = "tceq_sc"
lef = "build/g900/tceq_sc/views/tceq_sc.lef"
gds = "build/g900/tceq_sc/final/final.gds"
lib = { slow = "build/g900/tceq_sc/views/tceq_sc_ss.lib", typical = "build/g900/tceq_sc/views/tceq_sc_tt.lib", fast = "build/g900/tceq_sc/views/tceq_sc_ff.lib" }
report = "build/signoff/tceq_sc_g900/report.json"

# the tap store: eight fakeram7_256x32 at one address
[[macro]]
name = "fakeram7_256x32"
model = ["build/l256/src/tb/models/fakeram7_256x32.sv"]

# each 256x32 at the requirements' 11.7 uW per accessed bit (3.0 mW over the 64x256's 256 bits), 32
# bits, plus the leakage of its bit cells past the 64x256's share (floorplan document, Derivative
# l256, Power): eight together 3.4 mW, release 1.5's 256x256
[power]
macro_mw.fakeram7_256x32 = 0.425

# the func constraints at the grade's period (TCEQ_DSP_PERIOD_PS, ps); hclk and shift stay as they are
[[mode]]
name = "func"
sdc = ["constraints/tceq_top.func.sdc"]
vars = { TCEQ_DSP_PERIOD_PS = "1110" }

[[mode]]
name = "shift"
sdc = ["constraints/tceq_top.shift.sdc"]

# the tester's chain ports in mode func: the constraints' 40% of the grade's core period (444.0 ps)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# the second synchronizer of rst_n (rtl/top_clk.sv, u_rst_logic): its output register samples the first
# stage on clk_dsp, and the reset sequence reads that register (specification, Reset sequence)
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk.u_rst_logic.stage1"]
reason = "rst_n asserts asynchronously at the first stage's clear pin and is released through tceq_rst_sync on clk_dsp; the output register that samples the first stage is a clk_dsp register, which the reset sequence reads"

# hresetn's synchronizer (rtl/top_ahb.sv, u_rst_sync, ASYNC_OUTPUT 0): hresetn reaches the first stage's
# clear pin alone; the output register samples it on hclk, and the slave's logic reads that register
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_rst_sync.stage1"]
reason = "hresetn asserts asynchronously at the first stage's clear pin and is released through tceq_rst_sync on hclk; the output register that samples the first stage is an hclk register, which the slave's logic reads"

# release 1.4's ports, name for name, on the same edges in the same order (its pins are release 1.3's;
# signoff/frozen/, l256/l256.mk), at the positions of the new outline
[frozen]
start = "build/frozen/tceq_top_l256_release13.def"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.4's ports and their order along each edge; its outline is new, so the pins move with it"

# the derivative's targets: the grade's period, 56 bits a core cycle, and no more energy per decoded
# bit than the grade's goal (release 1.3's 3.4435 pJ/bit; release 1.4: 3.3749, signoff-top-07)
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "energy_pj_per_bit"
value = "1000 * power_mw / bench_decoded_mbps"
max = 3.4435

# the derivative's faults of the leaf count, planted in l256/l256.patch, which the copy applies, the
# store's address in l256/store.patch, whose tceq_tap_ram replaces release 1.5's; each fails the
# derivative's top bench
[[fault]]
patch = "l256/faults/leaf_address_six_bits.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/leafvld_word_moved.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/leaf_valid_high_kept.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/leaf_register_six_bits.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/leafvld_okay_in_reset.patch"
build = "make l256-source"
fails = "bench"

# release 1.6's faults of the tap store, planted in l256/store.patch, which the copy applies last: two
# slices' write data exchanged, slice 3's write enable held low, the clock gate closed in a write; each
# fails the derivative's top bench
[[fault]]
patch = "l256/faults/store_slices_swapped.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/store_slice_write_off.patch"
build = "make l256-source"
fails = "bench"

[[fault]]
patch = "l256/faults/store_gate_write_closed.patch"
build = "make l256-source"
fails = "bench"

# the fault of the enable's pair boundary, planted in grade/repairs.patch, which the copy applies after
# l256/store.patch: top_in takes reg_enable only after a marked symbol (release 1.6's line), so a frame
# start is no pair boundary; fails the derivative's top bench in run reenable (its frames checks)
[[fault]]
patch = "grade/repairs_faults/enable_frame_start_ignored.patch"
build = "make l256-source"
fails = "bench"
