rtl/ogu_pkg.sv
tb/ogu_tb_pkg.sv
model/fakeregfile_128x64.sv
model/fakeregfile_64x64.sv
rtl/ogu_clock_gate.sv
rtl/ogu_reset_sync.sv
rtl/ogu_sync.sv
rtl/ogu_ring_node.sv
rtl/ogu_slice_regs.sv
rtl/ogu_mbist.sv
rtl/ogu_bank.sv
rtl/ogu_grid_ram.sv
rtl/ogu_list_ram.sv
rtl/ogu_slice_in.sv
rtl/ogu_local_xbar.sv
rtl/ogu_chg_list.sv
rtl/ogu_slice.sv
tests/unit/ogu_slice_tb.sv
