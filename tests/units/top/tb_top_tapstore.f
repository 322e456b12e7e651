../../../rtl/tceq_pkg.sv
../../../tb/cells/icg_model.sv
../../../tb/models/fakeram7_64x256.sv
../../../rtl/tceq_icg.sv
../../../rtl/tceq_rst_sync.sv
../../../rtl/tceq_tap_ram.sv
../../../rtl/top_clk.sv
../../../rtl/top_tapstore.sv
tb_top_tapstore.sv
