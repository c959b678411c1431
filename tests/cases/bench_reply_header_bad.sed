# file: rtl/ogu_ring_node.sv
# run: +test=resets +seed=3
# expect: ahead of a core reset returned header 0xf404, expected 0xd404
# sweep: yes
# Return a COMMAND write to slice 1 with E set, although the station takes it
s/^  assign header_out = {in_data\[15\], 1'b1, in_data\[13\] | hdr_error, in_data\[12:0\]};$/  assign header_out = {in_data[15], 1'b1, in_data[13] | hdr_error | (in_data[15] \&\& station == 3'd5 \&\& in_data[9:0] == 10'h004), in_data[12:0]};/
