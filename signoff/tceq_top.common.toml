# the top's sign-off settings that every release and speed grade shares: supplies, SRAM macros,
# inserted scan, drivers and loads, the alignment input's and shift mode's budgets, allowances and
# crossings (signoff/tceq_top.toml, signoff/tceq_top_eco1.toml, signoff/tceq_top_g900.toml,
# signoff/tceq_top_l256.toml); the tap store's macro is each release's (signoff/tceq_top.tap64.toml)
[routing]
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# drivers and loads chosen in constraints/tceq_top.func.sdc; the alignment budget is the design's own
[[timing.port]]
name = "clk_dsp"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "div_align"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 9

# the slave decodes 32-bit words (ahb_size 2), tells a transfer by ahb_trans[1] alone, and no
# register holds bits above 23 (interface, registers)
[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "word accesses only; IDLE and BUSY differ from NONSEQ and SEQ in ahb_trans[1]; registers are at most 24 bits wide"

# crossings between hclk and the clk_dsp family (interface, registers and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.status_req", "u_ahb.transfer_req", "u_regs.dsp_in_reset", "u_regs.status_ack", "u_regs.transfer_ack"]
reason = "four-phase request and acknowledge of the register transfer and the status refresh, and the clk_dsp reset state, each through a two-flop tceq_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk.u_rst_sync.rst_out_n", "u_clk.u_rst_sync.stage1"]
reason = "rst_n asserts asynchronously and is released through tceq_rst_sync on clk_dsp"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.image_enable", "u_ahb.image_freeze", "u_ahb.image_step", "u_ahb.image_leaf", "u_ahb.command_flag", "u_ahb.command_save", "u_ahb.command_restore", "u_ahb.command_lane"]
reason = "register payload, held from before the request until the acknowledge is seen low; loaded only when the synchronized request is seen (assertion in top_regs)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_busy", "u_regs.snapshot_error", "u_regs.snapshot_sequence", "u_regs.snapshot_leaf_valid", "u_regs.snapshot_word"]
reason = "status snapshot, taken before the acknowledge rises and held until the request falls; loaded in hclk only when the synchronized acknowledge is seen"
