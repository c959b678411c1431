# file: rtl/ogu_spine_xbar.sv
# bench: ogu_top_tb
# expect: is under the limit of 0.75
# Send every duplicate on to the slices
s/assign push\[w\] = consume\[w\] & !(|match);/assign push[w] = consume[w];/
