../../../rtl/tceq_pkg.sv
../../../rtl/tceq_icg.sv
../../../tb/cells/icg_model.sv
../../../rtl/sc_clk.sv
../../../rtl/sc_fir.sv
../../../rtl/sc_lms.sv
../../../rtl/sc_tapio.sv
../../../rtl/sc_smet.sv
../../../rtl/sc_vit.sv
../../../rtl/sc_err.sv
../../../rtl/tceq_sc.sv
tb_tceq_sc.sv
