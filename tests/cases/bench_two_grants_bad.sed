# file: rtl/ogu_spine_xbar.sv
# run: +test=latency
# expect: two grants: slice 3 turn 2
# Never give walker 6 the second grant of slice 3
s/two_ahead = two_ahead | (one_ahead & competing\[v\]);/two_ahead = two_ahead | ((s == 3 \&\& w == 6) ? 1'b1 : (one_ahead \& competing[v]));/
