# file: rtl/ogu_slice_in.sv
# bench: ogu_slice_tb
# expect: UPDATES_IN reads
# Count the close markers in UPDATES_IN too
s/accepted\[l\] <= push\[l\] & (in_data\[UPD_BITS\*l+UPD_BITS-1 -: 2\] != OP_CLOSE);/accepted[l] <= push[l];/
