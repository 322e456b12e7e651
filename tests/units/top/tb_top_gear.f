../../../tb/cells/icg_model.sv
../../../rtl/tceq_icg.sv
../../../rtl/tceq_rst_sync.sv
../../../rtl/top_clk.sv
../../../rtl/top_gear.sv
tb_top_gear.sv
