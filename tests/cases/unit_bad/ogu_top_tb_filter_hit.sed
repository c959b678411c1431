# file: rtl/ogu_spine_xbar.sv
# bench: ogu_top_tb
# expect: grid word (
# Drop a hit that follows a free of the same cell in the previous walker
s/(history\[PREVIOUS\]\[i\].y == walker_cell\[w\].y) & (history\[PREVIOUS\]\[i\].hit | !walker_cell\[w\].hit);/(history[PREVIOUS][i].y == walker_cell[w].y);/
