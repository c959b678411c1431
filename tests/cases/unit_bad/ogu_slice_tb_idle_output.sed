# file: rtl/ogu_chg_list.sv
# bench: ogu_slice_tb
# expect: while chg_valid was low
# Load the output register in every cycle that it is free
s/assign out_load = out_free & (buffer_any | arrive_q);/assign out_load = out_free \& 1'b1;/
