rtl/ogu_pkg.sv
tb/ogu_tb_pkg.sv
model/fakeregfile_128x64.sv
rtl/ogu_clock_gate.sv
rtl/ogu_grid_ram.sv
rtl/ogu_bank.sv
tests/unit/ogu_bank_tb.sv
