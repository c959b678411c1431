# file: rtl/ogu_grid_ram.sv
# bench: ogu_mbist_tb
# expect: pins differ from the functional inputs with bist_sel low
# Feed the macro write data from the BIST side in every mode
s/assign macro_wdata = bist_sel ? bist_wdata : wdata;/assign macro_wdata = bist_wdata;/
