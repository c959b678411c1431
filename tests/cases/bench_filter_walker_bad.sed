# file: rtl/ogu_spine_xbar.sv
# run: +test=ring
# expect: reached the slice 1 times, expected 2
# sweep: yes
# Keep the valid of walker 5's history entry that moves to the second place while its slice is busy, the fault of
# bench_filter_shift_bad on one walker only
s/history_valid\[w\]\[i\] <= history_valid\[w\]\[i-1\] & !slice_busy\[hash_slice(recent\[i-1\]\.x, recent\[i-1\]\.y)\];/history_valid[w][i] <= history_valid[w][i-1] \& ((w == 5) || !slice_busy[hash_slice(recent[i-1].x, recent[i-1].y)]);/
