# file: rtl/ogu_mbist.sv
# bench: ogu_mbist_tb
# expect: banks 6 and 2 fail in one read: failing macro, row and bit
# Report the highest failing macro of a read instead of the lowest
s/for (int m = NUM_MACROS - 1; m >= 0; m--) begin/for (int m = 0; m < NUM_MACROS; m++) begin/
