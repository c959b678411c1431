rtl/ogu_pkg.sv
tb/ogu_tb_pkg.sv
tests/xsim/kit_cells.sv
-y rtl
-y model
tests/unit/ogu_mbist_tb.sv
