../../../rtl/tceq_pkg.sv
../../../tb/cells/icg_model.sv
../../../tb/models/fakeram7_64x256.sv
../../../rtl/tceq_icg.sv
../../../rtl/tceq_sync.sv
../../../rtl/tceq_rst_sync.sv
../../../rtl/tceq_tap_ram.sv
../../../rtl/top_clk.sv
../../../rtl/top_tapstore.sv
../../../rtl/top_regs.sv
../../../rtl/top_ahb.sv
tb_top_ahb.sv
