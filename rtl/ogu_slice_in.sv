// Slice update lanes

module ogu_slice_in
  import ogu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        open,

  input  logic        upd0_valid,
  output logic        upd0_ready,
  input  logic [UPD_BITS-1:0] upd0_data,
  input  logic        upd1_valid,
  output logic        upd1_ready,
  input  logic [UPD_BITS-1:0] upd1_data,

  output logic [1:0]  head_valid,
  output logic [2*UPD_BITS-1:0] head_data,
  input  logic [1:0]  head_pop,

  output logic [1:0]  accepted,
  output logic        idle
);

  logic [1:0]  in_valid;
  logic [2*UPD_BITS-1:0] in_data;
  logic [1:0]  ready_q;
  logic [1:0]  push;
  logic [1:0]  pop;
  logic [1:0]  head_valid_q;
  logic [1:0]  skid_valid_q;
  logic [1:0]  head_load;
  logic [1:0]  skid_load;
  logic [1:0]  skid_valid_d;
  logic [1:0]  head_clk;
  logic [1:0]  skid_clk;

  assign in_valid = {upd1_valid, upd0_valid};
  assign in_data = {upd1_data, upd0_data};
  assign upd0_ready = ready_q[0];
  assign upd1_ready = ready_q[1];

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [UPD_BITS-1:0] head_q;
    logic [UPD_BITS-1:0] skid_q;

    // Lane control
    // Ready is a register, so it can only be withdrawn one cycle late. The skid
    // entry takes the transfer that arrives in that cycle.
    assign push[l] = in_valid[l] & ready_q[l];
    assign pop[l] = head_valid_q[l] & head_pop[l];
    assign head_load[l] = (pop[l] | !head_valid_q[l]) & (skid_valid_q[l] | push[l]);
    assign skid_load[l] = push[l] & head_valid_q[l] & !pop[l];
    assign skid_valid_d[l] = skid_valid_q[l] ? !pop[l] : skid_load[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid_q[l] <= 1'b0;
        skid_valid_q[l] <= 1'b0;
        ready_q[l] <= 1'b0;
        accepted[l] <= 1'b0;
      end else begin
        head_valid_q[l] <= (head_valid_q[l] & !pop[l]) | skid_valid_q[l] | push[l];
        skid_valid_q[l] <= skid_valid_d[l];
        ready_q[l] <= open & !skid_valid_d[l];
        accepted[l] <= push[l] & (in_data[UPD_BITS*l+UPD_BITS-1 -: 2] != OP_CLOSE);
      end
    end

    // Head and skid registers
    ogu_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_load[l]),
      .test_en(scan_en),
      .gclk(head_clk[l])
    );

    always_ff @(posedge head_clk[l]) begin
      head_q <= skid_valid_q[l] ? skid_q : in_data[UPD_BITS*l +: UPD_BITS];
    end

    ogu_clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load[l]),
      .test_en(scan_en),
      .gclk(skid_clk[l])
    );

    always_ff @(posedge skid_clk[l]) begin
      skid_q <= in_data[UPD_BITS*l +: UPD_BITS];
    end

    assign head_data[UPD_BITS*l +: UPD_BITS] = head_q;

  end

  assign head_valid = head_valid_q;

  // Lanes empty
  assign idle = !(|head_valid_q) & !(|skid_valid_q);

endmodule
