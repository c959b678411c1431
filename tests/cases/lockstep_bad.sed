# file: rtl/ogu_top.sv
# expect: lockstep: FAIL port ray_ready
# Register the dispatch allow, so that ray_ready rises a cycle late after every reset, clear and RAY_ENABLE write
s/^  assign allow = ray_enable & !(|slice_busy);$/  always_ff @(posedge clk) allow <= ray_enable \& !(|slice_busy);/
