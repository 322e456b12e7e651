# release 1.4's top: speed grade g900, release 1.3's function at a 1110 ps core period (900 MHz), a
# new all-layer layout in build/g900 with release 1.3's ports, pins and outline, and the grade's
# partition in its eight places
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

# hresetn's synchronizer, whose two flops both take hresetn at their clear pins (releases 1.2 to 1.6)
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_rst_sync.rst_out_n", "u_ahb.u_rst_sync.stage1"]
reason = "hresetn asserts asynchronously and is released through tceq_rst_sync on hclk"
