# file: rtl/ogu_mbist.sv
# run: +test=bist
# expect: cycles after the clk edge that samples its request, expected 5
# sweep: yes
# End BIST three cycles early, in the first drain cycle
s/if (drain_count == 2'd3) begin/if (1'b1) begin/
