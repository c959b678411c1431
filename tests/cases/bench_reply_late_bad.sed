# file: rtl/ogu_top.sv
# run: +test=resets +seed=3
# expect: ring edges after its header, expected 5
# sweep: yes
# Register the ring output once more, so that every reply returns one ring cycle late
s/^  assign ring_out_valid = slice_ring_out_valid\[2\];$/  always_ff @(posedge ring_clk) ring_out_valid <= slice_ring_out_valid[2];/
s/^  assign ring_out_data = slice_ring_out_data\[47:32\];$/  always_ff @(posedge ring_clk) ring_out_data <= slice_ring_out_data[47:32];/
