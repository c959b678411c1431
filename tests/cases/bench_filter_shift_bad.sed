# file: rtl/ogu_spine_xbar.sv
# run: +test=ring
# expect: reached the slice 1 times, expected 2
# Keep the valid of a history entry that moves to the second place while its slice is busy
s/history_valid\[w\]\[i\] <= history_valid\[w\]\[i-1\] & !slice_busy\[hash_slice(recent\[i-1\]\.x, recent\[i-1\]\.y)\];/history_valid[w][i] <= history_valid[w][i-1] \& 1'b1;/
