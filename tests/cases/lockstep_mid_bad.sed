# file: rtl/ogu_chg_merge.sv
# run: +test=random +seed=2
# expect: lockstep: FAIL port chg_valid
# after: 10000
# Hold back the 1001st changed-cell record after reset by one cycle, at a
# cycle when the output register could have taken it
/^  logic        skid_clk;$/a\
  logic [10:0] late_count;\
  logic        late_stall;
s/^  assign grant = skid_valid ? 4'd0 :/  assign grant = (skid_valid | (late_count == 11'd1000)) ? 4'd0 :/
/^  assign take = |grant;$/a\
\
  assign late_stall = (late_count == 11'd1000) & (|hold_valid) & !skid_valid & (!chg_valid | chg_ready);\
\
  always_ff @(posedge clk) begin\
    if (!rst_n) begin\
      late_count <= '0;\
    end else if ((take | late_stall) & (late_count != '1)) begin\
      late_count <= late_count + 1'b1;\
    end\
  end
