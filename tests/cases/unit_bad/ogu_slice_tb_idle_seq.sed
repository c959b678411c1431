# file: rtl/ogu_chg_list.sv
# bench: ogu_slice_tb
# expect: idle chg_data seq is
# Count a send in every cycle that chg_ready is high
s/seq_q <= seq_q + 3'(sent);/seq_q <= seq_q + 3'(chg_ready);/
