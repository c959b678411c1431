# file: rtl/ogu_top_regs.sv
# run: +test=busy_poll
# expect: top STATUS read back to back: ray_ready still low
# Hold the CONTROL reload off in header cycles too, as release 1.1 did
s/control_pending <= wr_en | (load_sync \& ~control_pending \& ~control_req \& ~control_ack_sync \& ~taken);/control_pending <= wr_en | (load_sync \& ~control_pending \& ~control_req \& ~control_ack_sync \& ~taken \& ~hdr_take);/
