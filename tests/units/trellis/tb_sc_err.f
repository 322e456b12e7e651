-I.
../../../rtl/tceq_pkg.sv
../../../rtl/sc_err.sv
tb_sc_err.sv
