# file: rtl/ogu_spine_xbar.sv
# bench: ogu_top_tb
# expect: meet at the lane heads
# Give the close marker on lane 1 of each slice another scan number
s/lane_data\[s\]\[l\] <= {OP_CLOSE, scan_stamp, 12'd0};/lane_data[s][l] <= {OP_CLOSE, scan_stamp ^ 6'(l), 12'd0};/
