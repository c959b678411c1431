# file: rtl/ogu_spine_xbar.sv
# bench: ogu_top_tb
# expect: data changed while ready was low
# Load the mid-spine register while it still offers an update the slice has not taken
s/assign main_load = (main_pop | !main_valid) & (skid_valid | lane_move);/assign main_load = skid_valid | lane_move;/
