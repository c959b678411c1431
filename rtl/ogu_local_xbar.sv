// Slice local crossbar

module ogu_local_xbar
  import ogu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  head_valid,
  input  logic [2*UPD_BITS-1:0] head_data,
  output logic [1:0]  head_pop,

  output logic [7:0]  req_valid,
  input  logic [7:0]  req_ready,
  output logic [15:0] req_op,
  output logic [47:0] req_stamp,
  output logic [55:0] req_row,
  output logic [15:0] req_word
);

  logic [1:0] op [2];
  logic [5:0] stamp [2];
  logic [6:0] y [2];
  logic [6:0] x [2];
  logic [2:0] bank [2];
  logic [1:0] is_close;
  logic [1:0] is_update;
  logic       both_close;
  logic       collide;
  logic [1:0] go;
  logic [1:0] taken;
  logic [7:0] lane1_sel;
  logic [7:0] close_sent_q;
  logic       close_done;
  logic       priority_q;

  // Decode lane heads
  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign op[l] = head_data[UPD_BITS*l+19 -: 2];
    assign stamp[l] = head_data[UPD_BITS*l+17 -: 6];
    assign y[l] = head_data[UPD_BITS*l+11 -: 7];

    // The bank, row and word hashes never read x[1:0]
    assign x[l] = {head_data[UPD_BITS*l+4 -: 5], 2'b00};
    assign bank[l] = hash_bank(x[l], y[l]);
    assign is_close[l] = head_valid[l] & (op[l] == OP_CLOSE);
    assign is_update[l] = head_valid[l] & (op[l] != OP_CLOSE);
  end

  // Arbitrate lanes
  // On a bank collision the lane named by priority_q goes first, and the
  // priority passes to the other lane once that update has been taken.
  assign both_close = is_close[0] & is_close[1];
  assign collide = is_update[0] & is_update[1] & (bank[0] == bank[1]);
  assign go[0] = is_update[0] & (!collide | !priority_q);
  assign go[1] = is_update[1] & (!collide | priority_q);
  assign taken[0] = go[0] & req_ready[bank[0]];
  assign taken[1] = go[1] & req_ready[bank[1]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_q <= 1'b0;
    end else if (collide & (taken[0] | taken[1])) begin
      priority_q <= !priority_q;
    end
  end

  // Close delivery
  // A close goes to each bank queue as it has room, and both lanes pop it
  // only when the last queue has taken its copy. Updates of the next scan
  // stay behind the closes in the lanes until then.
  assign close_done = both_close & (&(close_sent_q | req_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_sent_q <= '0;
    end else if (close_done) begin
      close_sent_q <= '0;
    end else if (both_close) begin
      close_sent_q <= close_sent_q | req_ready;
    end
  end

  assign head_pop[0] = taken[0] | close_done;
  assign head_pop[1] = taken[1] | close_done;

  // Bank requests
  for (genvar b = 0; b < 8; b++) begin : g_bank
    assign lane1_sel[b] = go[1] & (bank[1] == b);
    assign req_valid[b] = both_close ? !close_sent_q[b] : ((go[0] & (bank[0] == b)) | lane1_sel[b]);
    assign req_op[2*b +: 2] = lane1_sel[b] ? op[1] : op[0];
    assign req_stamp[6*b +: 6] = lane1_sel[b] ? stamp[1] : stamp[0];
    assign req_row[7*b +: 7] = lane1_sel[b] ? hash_row(x[1], y[1]) : hash_row(x[0], y[0]);
    assign req_word[2*b +: 2] = lane1_sel[b] ? hash_word(x[1], y[1]) : hash_word(x[0], y[0]);
  end

endmodule
