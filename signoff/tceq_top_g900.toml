# the top of speed grade g900 (release 1.8): release 1.3's function at a 1110 ps core period (900 MHz) with
# the repairs of grade/repairs.patch, an all-layer layout in build/g900 with release 1.3's ports, pins and
# outline, and the grade's partition (release 1.4's) in its eight places
include = ["signoff/tceq_top.limits.toml", "signoff/tceq_top.supply.toml", "signoff/tceq_top.common.toml", "signoff/tceq_top.tap64.toml"]
design = "designs/tceq_top_g900.json"
patience = 4

[files]
synth = "build/g900/tceq_top/synth/synth.v"
def = "build/g900/tceq_top/final/final.def"
gds = "build/g900/tceq_top/final/final.gds"

[[macro]]
name = "tceq_sc"
lef = "build/g900/tceq_sc/views/tceq_sc.lef"
gds = "build/g900/tceq_sc/final/final.gds"
lib = { slow = "build/g900/tceq_sc/views/tceq_sc_ss.lib", typical = "build/g900/tceq_sc/views/tceq_sc_tt.lib", fast = "build/g900/tceq_sc/views/tceq_sc_ff.lib" }
report = "build/signoff/tceq_sc_g900/report.json"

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

# drop-in: release 1.3's ports, pins and outline. The start is built in build/frozen (make frozen-starts,
# grade/frozen_start.py): release 1.3's die, rows and pins from signoff/frozen/tceq_top_release13.txt
# with the components of this build's final DEF, since the check reads the start as a netlist too;
# no component is kept
[frozen]
start = "build/frozen/tceq_top_release13.def"
keep = ["ports", "pins", "outline"]
reason = "a speed grade drops into release 1.3's chip floorplan: the top keeps its ports, their pins and its outline"

# the grade's targets: its period (at most 1.111 ns), 56 bits a core cycle (50,450 Mb/s at 1110 ps), and
# no more energy per decoded bit than release 1.3's (154.27 mW at 44,800 Mb/s: 3.4435 pJ/bit,
# signoff-top-06)
[[goal]]
figure = "period_ns"
max = 1.111

[[goal]]
figure = "bench_decoded_mbps"
min = 50400

[[goal]]
figure = "energy_pj_per_bit"
value = "1000 * power_mw / bench_decoded_mbps"
max = 3.4435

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

# the faults of the repairs, planted in grade/repairs.patch, which the grade's copy applies after
# grade/g900.patch:
# 1. top_in takes reg_enable only after a marked symbol (release 1.4's line), so a frame start is no pair
#    boundary; fails the bench in run reenable (its frames checks);
# 2. the slave reads the asynchronous output of its synchronizer (release 1.4's u_ahb.u_rst_sync), so a
#    write whose data phase ends at the first hclk edge after hresetn falls is dropped; fails the bench
#    in run reset_ahb (its cut checks)
[[fault]]
patch = "grade/repairs_faults/enable_frame_start_ignored.patch"
build = "make g900-source"
fails = "bench"

[[fault]]
patch = "grade/repairs_faults/ahb_reset_read_async.patch"
build = "make g900-source"
fails = "bench"
