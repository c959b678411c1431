# file: rtl/ogu_slice_regs.sv
# run: +test=busy_poll
# expect: slice 1 STATUS read back to back: ray_ready still low
# Hold the configuration request off in header cycles too, as release 1.1 did
s/end else if (needs_config_sync \&\& !config_ack_sync \&\& !taken) begin/end else if (needs_config_sync \&\& !config_ack_sync \&\& !taken \&\& !hdr_take) begin/
