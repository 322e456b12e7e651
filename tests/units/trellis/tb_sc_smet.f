-I.
../../../rtl/tceq_pkg.sv
../../../rtl/sc_smet.sv
tb_sc_smet.sv
