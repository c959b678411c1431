# file: rtl/ogu_slice_regs.sv
# run: +test=bist
# expect: cycles after the clk edge that samples its request, expected
# sweep: yes
# Add a third synchronizer stage on the configuration request, so the clear after BIST starts one clk cycle late
s/^  logic config_req_sync;$/  logic config_req_sync;\n  logic config_req_early;/
s/\.d(config_req), \.q(config_req_sync));/.d(config_req), .q(config_req_early));\n  always_ff @(posedge clk) config_req_sync <= config_req_early;/
