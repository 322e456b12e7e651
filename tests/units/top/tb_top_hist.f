../../../tb/cells/icg_model.sv
../../../tb/models/fakeregfile_64x64.sv
../../../rtl/tceq_icg.sv
../../../rtl/tceq_rst_sync.sv
../../../rtl/tceq_hist_ram.sv
../../../rtl/top_clk.sv
../../../rtl/top_in.sv
../../../rtl/top_hist.sv
tb_top_hist.sv
