// Top ring station registers

module ogu_top_regs #(
  parameter int NUM_WALKERS = 8,
  localparam int COUNT_BITS = $clog2(NUM_WALKERS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,

  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  output logic                  ray_enable,
  input  logic                  core_busy,
  input  logic                  scan_open,
  input  logic                  scan_reuse,
  input  logic                  ray_accepted,
  input  logic                  ray_dropped,
  input  logic [COUNT_BITS-1:0] updates_emitted,
  input  logic [COUNT_BITS-1:0] updates_filtered,
  input  logic                  record_out,
  input  logic                  scan_closed
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'h003;
  localparam logic [9:0] ADDR_LAST = 10'h008;
  localparam int NUM_COUNTERS = 6;
  localparam logic [15:0] ID_VALUE = 16'h4F00 + 16'(NUM_WALKERS);

  // ring side

  logic        hdr_take;
  logic        hdr_write;
  logic [9:0]  hdr_addr;
  logic        hdr_error;
  logic        taken;
  logic [9:0]  reg_addr;
  logic [15:0] rd_data;
  logic        wr_en;
  logic [15:0] wr_data;

  logic        control_ray_enable;
  logic        control_clear;
  logic        control_pending;
  logic        control_req;
  logic        control_ack_sync;
  logic        control_refused;
  logic        refused;
  logic        load_sync;
  logic        busy_sync;
  logic        scan_open_sync;
  logic        scan_reuse_sync;

  logic        snap_req;
  logic        snap_ack_sync;
  logic        snap_copy;
  logic        snap_copy_clock;
  logic [NUM_COUNTERS-1:0][15:0] counter_copy;

  ogu_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .station(3'd0),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .hdr_take(hdr_take),
    .hdr_write(hdr_write),
    .hdr_addr(hdr_addr),
    .hdr_error(hdr_error),
    .taken(taken),
    .reg_addr(reg_addr),
    .rd_data(rd_data),
    .wr_en(wr_en),
    .wr_data(wr_data)
  );

  // refuse, or flag an unmapped or read-only access
  assign control_refused = control_pending | control_req | control_ack_sync | busy_sync;

  always_comb begin
    if (hdr_addr > ADDR_LAST) begin
      hdr_error = 1'b1;
    end else if (hdr_write && hdr_addr != ADDR_CONTROL) begin
      hdr_error = 1'b1;
    end else if (hdr_write) begin
      hdr_error = control_refused;
    end else begin
      hdr_error = 1'b0;
    end
  end

  // record the outcome of each CONTROL write
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (hdr_take && hdr_write && hdr_addr == ADDR_CONTROL) begin
      refused <= control_refused;
    end
  end

  // read data
  always_comb begin
    rd_data = 16'h0000;
    if (reg_addr == ADDR_ID) begin
      rd_data = ID_VALUE;
    end else if (reg_addr == ADDR_CONTROL) begin
      rd_data = {15'd0, control_ray_enable};
    end else if (reg_addr == ADDR_STATUS) begin
      rd_data = {12'd0, refused, scan_reuse_sync, scan_open_sync, busy_sync};
    end else if (reg_addr >= ADDR_COUNTER_FIRST && reg_addr <= ADDR_LAST) begin
      rd_data = counter_copy[reg_addr - ADDR_COUNTER_FIRST];
    end
  end

  // CONTROL value held for the handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_ray_enable <= 1'b1;
      control_clear <= 1'b0;
    end else if (wr_en) begin
      control_ray_enable <= wr_data[0];
      control_clear <= wr_data[1];
    end else if (control_req && control_ack_sync) begin
      control_clear <= 1'b0;
    end
  end

  // Raise the request one cycle after the data is written, so the data is
  // settled before the core can see the request. A reload after a core reset
  // starts only when no frame is in flight at this station.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_pending <= 1'b0;
      control_req <= 1'b0;
    end else begin
      control_pending <= wr_en | (load_sync & ~control_pending & ~control_req & ~control_ack_sync & ~taken & ~hdr_take);
      if (control_pending) begin
        control_req <= 1'b1;
      end else if (control_ack_sync) begin
        control_req <= 1'b0;
      end
    end
  end

  // keep the counter snapshot loop running
  assign snap_copy = snap_req & snap_ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_copy) begin
      snap_req <= 1'b0;
    end else if (!snap_ack_sync) begin
      snap_req <= 1'b1;
    end
  end

  ogu_clock_gate u_copy_gate (
    .clk(ring_clk),
    .enable(snap_copy | ~ring_rst_n),
    .test_en(scan_en),
    .gclk(snap_copy_clock)
  );

  // copy the held counters
  logic [NUM_COUNTERS-1:0][15:0] counter_hold;

  always_ff @(posedge snap_copy_clock) begin
    if (!ring_rst_n) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= counter_hold;
    end
  end

  // crossings

  logic control_req_sync;
  logic control_ack;
  logic loading;
  logic busy;
  logic scan_open_seen;
  logic scan_reuse_flag;
  logic snap_req_sync;
  logic snap_ack;

  ogu_sync u_control_req_sync (.clk(clk), .rst_n(rst_n), .d(control_req), .q(control_req_sync));
  ogu_sync u_snap_req_sync (.clk(clk), .rst_n(rst_n), .d(snap_req), .q(snap_req_sync));

  ogu_sync u_control_ack_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(control_ack), .q(control_ack_sync));
  ogu_sync u_snap_ack_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(snap_ack), .q(snap_ack_sync));
  ogu_sync u_load_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(loading), .q(load_sync));
  ogu_sync #(.RESET_VALUE(1'b1)) u_busy_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(busy), .q(busy_sync));
  ogu_sync u_scan_open_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(scan_open_seen), .q(scan_open_sync));
  ogu_sync u_scan_reuse_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(scan_reuse_flag), .q(scan_reuse_sync));

  // core side

  logic control_take;
  logic control_taken;
  logic clear_counters;

  // take CONTROL once per request, acknowledge a cycle later
  assign control_take = control_req_sync & ~control_ack & ~control_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_taken <= 1'b0;
      control_ack <= 1'b0;
    end else begin
      control_taken <= control_take;
      if (!control_req_sync) begin
        control_ack <= 1'b0;
      end else if (control_taken) begin
        control_ack <= 1'b1;
      end
    end
  end

  // Rays stay disabled after a core reset until CONTROL has been reloaded
  // from the ring side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_enable <= 1'b0;
      loading <= 1'b1;
      clear_counters <= 1'b0;
    end else begin
      clear_counters <= control_take & control_clear;
      if (control_take) begin
        ray_enable <= control_ray_enable;
        loading <= 1'b0;
      end
    end
  end

  // register status inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      scan_open_seen <= 1'b0;
      scan_reuse_flag <= 1'b0;
    end else begin
      busy <= core_busy | loading;
      scan_open_seen <= scan_open;
      if (clear_counters) begin
        scan_reuse_flag <= 1'b0;
      end else if (scan_reuse) begin
        scan_reuse_flag <= 1'b1;
      end
    end
  end

  // register counter events
  logic [NUM_COUNTERS-1:0][COUNT_BITS-1:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= COUNT_BITS'(ray_accepted);
      increment[1] <= COUNT_BITS'(ray_dropped);
      increment[2] <= updates_emitted;
      increment[3] <= updates_filtered;
      increment[4] <= COUNT_BITS'(record_out);
      increment[5] <= COUNT_BITS'(scan_closed);
    end
  end

  // count events
  logic [NUM_COUNTERS-1:0][15:0] counter;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [15:0] count;

    ogu_clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | clear_counters | (|increment[i])),
      .test_en(scan_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n || clear_counters) begin
        count <= '0;
      end else begin
        count <= count + 16'(increment[i]);
      end
    end

    assign counter[i] = count;
  end

  // hold counters for the ring side on each snapshot request
  logic snap_take;
  logic snap_taken;
  logic snap_hold_clock;

  assign snap_take = snap_req_sync & ~snap_ack & ~snap_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_taken <= 1'b0;
      snap_ack <= 1'b0;
    end else begin
      snap_taken <= snap_take;
      if (!snap_req_sync) begin
        snap_ack <= 1'b0;
      end else if (snap_taken) begin
        snap_ack <= 1'b1;
      end
    end
  end

  ogu_clock_gate u_hold_gate (
    .clk(clk),
    .enable(snap_take),
    .test_en(scan_en),
    .gclk(snap_hold_clock)
  );

  always_ff @(posedge snap_hold_clock) begin
    counter_hold <= counter;
  end

endmodule
