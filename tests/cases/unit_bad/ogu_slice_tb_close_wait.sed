# file: rtl/ogu_local_xbar.sv
# bench: ogu_slice_tb
# expect: grid word of cell
# Pop both closes without waiting for every bank queue to take its copy
s/assign close_done = both_close & (&(close_sent_q | req_ready));/assign close_done = both_close;/
