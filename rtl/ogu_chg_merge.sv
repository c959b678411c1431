// Changed-cell merge

module ogu_chg_merge (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [3:0]     slice_valid,
  output logic [3:0]     slice_ready,
  input  logic [4*32-1:0] slice_data,

  output logic           chg_valid,
  input  logic           chg_ready,
  output logic [31:0]    chg_data,
  output logic           record_out
);

  logic [3:0]  priority_mask;
  logic [3:0]  ahead;
  logic [3:0]  grant;
  logic [31:0] granted_data;
  logic        take;
  logic        main_pop;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        main_clk;
  logic        skid_clk;

  logic [3:0]        hold_valid;
  logic [3:0][31:0]  hold_data;
  logic [3:0]        entry_valid;

  // Input stage of each slice
  // slice_ready is a flop, because a ready worked out from the other slices'
  // valids would run from a slice across the spine and back into its list
  // control in one cycle. A hold register and a skid entry keep one record
  // a cycle from each slice.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic        accept;
    logic        pop;
    logic        hold_load;
    logic        entry_load;
    logic [31:0] entry_data;
    logic        hold_clk;
    logic        entry_clk;

    assign accept = slice_valid[k] & slice_ready[k];
    assign pop = grant[k];
    assign hold_load = (pop | !hold_valid[k]) & (entry_valid[k] | accept);
    assign entry_load = accept & hold_valid[k] & !pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[k] <= 1'b0;
        entry_valid[k] <= 1'b0;
        slice_ready[k] <= 1'b0;
      end else begin
        hold_valid[k] <= (hold_valid[k] & !pop) | entry_valid[k] | accept;
        entry_valid[k] <= entry_valid[k] ? !pop : entry_load;
        slice_ready[k] <= entry_valid[k] ? pop : !entry_load;
      end
    end

    ogu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_load),
      .test_en(scan_en),
      .gclk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_data[k] <= entry_valid[k] ? entry_data : slice_data[32*k +: 32];
    end

    ogu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= slice_data[32*k +: 32];
    end
  end

  // Round-robin among the held records
  // The held records are taken only while the skid entry is empty, so
  // chg_ready reaches nothing but the two local registers.
  assign ahead = hold_valid & priority_mask;
  assign grant = skid_valid ? 4'd0 : ((|ahead) ? (ahead & (~ahead + 1'b1)) : (hold_valid & (~hold_valid + 1'b1)));
  assign take = |grant;

  always_comb begin
    granted_data = '0;
    for (int k = 0; k < 4; k++) begin
      granted_data = granted_data | (grant[k] ? hold_data[k] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (take) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // Output register with skid entry
  assign main_pop = chg_valid & chg_ready;
  assign main_load = (main_pop | !chg_valid) & (skid_valid | take);
  assign skid_load = take & chg_valid & !main_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chg_valid <= 1'b0;
      skid_valid <= 1'b0;
      record_out <= 1'b0;
    end else begin
      chg_valid <= (chg_valid & !main_pop) | skid_valid | take;
      skid_valid <= skid_valid ? !main_pop : skid_load;
      record_out <= main_pop;
    end
  end

  ogu_clock_gate u_main_gate (
    .clk(clk),
    .enable(main_load),
    .test_en(scan_en),
    .gclk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    chg_data <= skid_valid ? skid_data : granted_data;
  end

  ogu_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_en(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= granted_data;
  end

endmodule
