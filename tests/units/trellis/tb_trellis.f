-I.
../../../rtl/tceq_pkg.sv
../../../tb/cells/icg_model.sv
../../../rtl/tceq_icg.sv
../../../rtl/sc_smet.sv
../../../rtl/sc_vit.sv
../../../rtl/sc_err.sv
tb_trellis.sv
