// Slice ring station and control

module ogu_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic [7:0]  hit_inc,
  output logic [7:0]  free_inc,
  output logic [7:0]  threshold,
  output logic        open,
  output logic        busy,
  output logic        clear_start,
  input  logic        clear_done,
  input  logic        drained,

  output logic        bist_start,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [3:0]  bist_fail_macro,
  input  logic [6:0]  bist_fail_addr,
  input  logic [5:0]  bist_fail_bit,

  input  logic [1:0]  upd_accepted,
  input  logic        rec_sent
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_HIT_INC = 10'h001;
  localparam logic [9:0] ADDR_FREE_INC = 10'h002;
  localparam logic [9:0] ADDR_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDR_COMMAND = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_BIST_ADDR = 10'h006;
  localparam logic [9:0] ADDR_BIST_BIT = 10'h007;
  localparam logic [9:0] ADDR_UPDATES_IN = 10'h008;
  localparam logic [9:0] ADDR_RECORDS_OUT = 10'h009;
  localparam logic [15:0] COMMAND_CLEAR = 16'd1;
  localparam logic [15:0] COMMAND_BIST = 16'd2;
  localparam int NUM_COUNTERS = 2;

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

  logic [7:0]  hit_inc_staged;
  logic [7:0]  free_inc_staged;
  logic [7:0]  threshold_staged;
  logic        config_req;
  logic        config_ack_sync;
  logic        config_busy;
  logic        needs_config_sync;

  logic        command_bist;
  logic        command_pending;
  logic        command_req;
  logic        command_ack_sync;
  logic        command_refused;
  logic        command_valid;
  logic        refused;

  logic        busy_sync;
  logic        drained_sync;
  logic        done_sync;
  logic        result_valid;
  logic        result_fail;
  logic [3:0]  result_macro;
  logic [6:0]  result_addr;
  logic [5:0]  result_bit;

  logic        snap_req;
  logic        snap_ack_sync;
  logic        snap_copy;
  logic [NUM_COUNTERS-1:0][15:0] counter_copy;
  logic [NUM_COUNTERS-1:0][15:0] counter_hold;

  ogu_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .station({1'b1, slice_id}),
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
  assign config_busy = config_req | config_ack_sync;
  assign command_refused = command_pending | command_req | command_ack_sync | busy_sync | ~drained_sync;

  always_comb begin
    hdr_error = 1'b0;
    if (hdr_addr > ADDR_RECORDS_OUT) begin
      hdr_error = 1'b1;
    end else if (hdr_write) begin
      if (hdr_addr == ADDR_HIT_INC || hdr_addr == ADDR_FREE_INC || hdr_addr == ADDR_THRESHOLD) begin
        hdr_error = config_busy;
      end else if (hdr_addr == ADDR_COMMAND) begin
        hdr_error = command_refused;
      end else begin
        hdr_error = 1'b1;
      end
    end
  end

  // Record the outcome of each COMMAND write. The header has left the station
  // when an undefined command value arrives, so that case can only be flagged
  // here.
  assign command_valid = wr_data == COMMAND_CLEAR || wr_data == COMMAND_BIST;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused <= 1'b0;
    end else if (hdr_take && hdr_write && hdr_addr == ADDR_COMMAND) begin
      refused <= command_refused;
    end else if (wr_en && reg_addr == ADDR_COMMAND && !command_valid) begin
      refused <= 1'b1;
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: rd_data = 16'h5300 + 16'(slice_id);
      ADDR_HIT_INC: rd_data = {8'd0, hit_inc_staged};
      ADDR_FREE_INC: rd_data = {8'd0, free_inc_staged};
      ADDR_THRESHOLD: rd_data = {8'd0, threshold_staged};
      ADDR_STATUS: rd_data = {11'd0, refused, result_fail, result_valid, drained_sync, busy_sync};
      ADDR_BIST_ADDR: rd_data = {result_macro, 5'd0, result_addr};
      ADDR_BIST_BIT: rd_data = {10'd0, result_bit};
      ADDR_UPDATES_IN: rd_data = counter_copy[0];
      ADDR_RECORDS_OUT: rd_data = counter_copy[1];
      default: rd_data = 16'h0000;
    endcase
  end

  // staged configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      hit_inc_staged <= ogu_pkg::HIT_INC_DEFAULT;
      free_inc_staged <= ogu_pkg::FREE_INC_DEFAULT;
      threshold_staged <= ogu_pkg::THRESHOLD_DEFAULT;
    end else if (wr_en) begin
      if (reg_addr == ADDR_HIT_INC) begin
        hit_inc_staged <= wr_data[7:0];
      end
      if (reg_addr == ADDR_FREE_INC) begin
        free_inc_staged <= wr_data[7:0];
      end
      if (reg_addr == ADDR_THRESHOLD) begin
        threshold_staged <= wr_data[7:0];
      end
    end
  end

  // Answer a configuration request with the staged registers as held data.
  // The request waits while a frame is in flight here, so a staged write never
  // lands under a raised request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_req <= 1'b0;
    end else if (config_req) begin
      if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end else if (needs_config_sync && !config_ack_sync && !taken && !hdr_take) begin
      config_req <= 1'b1;
    end
  end

  // hold the command and raise its request a cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      command_bist <= 1'b0;
      command_pending <= 1'b0;
      command_req <= 1'b0;
    end else begin
      command_pending <= wr_en & (reg_addr == ADDR_COMMAND) & command_valid;
      if (wr_en && reg_addr == ADDR_COMMAND && command_valid) begin
        command_bist <= wr_data == COMMAND_BIST;
      end
      if (command_pending) begin
        command_req <= 1'b1;
      end else if (command_ack_sync) begin
        command_req <= 1'b0;
      end
    end
  end

  // capture the BIST result once per done
  logic result_clock;

  ogu_clock_gate u_result_gate (
    .clk(ring_clk),
    .enable(~ring_rst_n | (done_sync ^ result_valid)),
    .test_en(scan_en),
    .gclk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!ring_rst_n || !done_sync) begin
      result_valid <= 1'b0;
      result_fail <= 1'b0;
      result_macro <= 4'd0;
      result_addr <= 7'd0;
      result_bit <= 6'd0;
    end else begin
      result_valid <= 1'b1;
      result_fail <= bist_fail;
      result_macro <= bist_fail_macro;
      result_addr <= bist_fail_addr;
      result_bit <= bist_fail_bit;
    end
  end

  // keep the counter snapshot loop running
  logic snap_copy_clock;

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

  always_ff @(posedge snap_copy_clock) begin
    if (!ring_rst_n) begin
      counter_copy <= '0;
    end else begin
      counter_copy <= counter_hold;
    end
  end

  // crossings

  logic config_req_sync;
  logic config_ack;
  logic needs_config;
  logic command_req_sync;
  logic command_ack;
  logic snap_req_sync;
  logic snap_ack;
  logic drained_seen;

  ogu_sync u_config_req_sync (.clk(clk), .rst_n(rst_n), .d(config_req), .q(config_req_sync));
  ogu_sync u_command_req_sync (.clk(clk), .rst_n(rst_n), .d(command_req), .q(command_req_sync));
  ogu_sync u_snap_req_sync (.clk(clk), .rst_n(rst_n), .d(snap_req), .q(snap_req_sync));

  ogu_sync u_config_ack_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(config_ack), .q(config_ack_sync));
  ogu_sync u_command_ack_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(command_ack), .q(command_ack_sync));
  ogu_sync u_snap_ack_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(snap_ack), .q(snap_ack_sync));
  ogu_sync u_needs_config_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(needs_config), .q(needs_config_sync));
  ogu_sync #(.RESET_VALUE(1'b1)) u_busy_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(busy), .q(busy_sync));
  ogu_sync u_drained_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(drained_seen), .q(drained_sync));
  ogu_sync u_done_sync (.clk(ring_clk), .rst_n(ring_rst_n), .d(bist_done), .q(done_sync));

  // core side

  typedef enum logic [2:0] {
    ST_LOAD,
    ST_CLEAR,
    ST_RUN,
    ST_DRAIN,
    ST_BIST
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       config_take;
  logic       config_taken;
  logic       config_load;
  logic       command_take;
  logic       command_taken;
  logic       bist_pending;
  logic       low_seen;
  logic [2:0] drain_wait;
  logic       drain_done;

  // take the configuration once per request, acknowledge a cycle later
  assign config_take = config_req_sync & ~config_ack & ~config_taken;
  assign config_load = config_take & (state == ST_LOAD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_taken <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      config_taken <= config_take;
      if (!config_req_sync) begin
        config_ack <= 1'b0;
      end else if (config_taken) begin
        config_ack <= 1'b1;
      end
    end
  end

  // A command is taken only in RUN. One that slipped in as the core went
  // into reset stays requested and runs after the reload and clear.
  assign command_take = command_req_sync & ~command_ack & ~command_taken & (state == ST_RUN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_taken <= 1'b0;
      command_ack <= 1'b0;
    end else begin
      command_taken <= command_take;
      if (!command_req_sync) begin
        command_ack <= 1'b0;
      end else if (command_taken) begin
        command_ack <= 1'b1;
      end
    end
  end

  // load the active configuration
  logic config_clock;

  ogu_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load),
    .test_en(scan_en),
    .gclk(config_clock)
  );

  always_ff @(posedge config_clock) begin
    hit_inc <= hit_inc_staged;
    free_inc <= free_inc_staged;
    threshold <= threshold_staged;
  end

  // Trust drained only from the eighth cycle after the ports close, so an
  // update taken in the last open cycles has reached the drained logic.
  assign drain_done = (&drain_wait) & drained_seen;

  // slice control
  always_comb begin
    state_next = state;
    case (state)
      ST_LOAD: begin
        if (config_load) begin
          state_next = ST_CLEAR;
        end
      end
      ST_CLEAR: begin
        if (low_seen && clear_done) begin
          state_next = ST_RUN;
        end
      end
      ST_RUN: begin
        if (command_take) begin
          state_next = ST_DRAIN;
        end
      end
      ST_DRAIN: begin
        if (drain_done && bist_pending) begin
          state_next = ST_BIST;
        end else if (drain_done) begin
          state_next = ST_LOAD;
        end
      end
      ST_BIST: begin
        if (low_seen && bist_done) begin
          state_next = ST_LOAD;
        end
      end
      default: begin
        state_next = ST_LOAD;
      end
    endcase
  end

  // Keep needs_config low in reset, so staged writes are taken while the core
  // is held in reset and the load after it carries them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_LOAD;
      open <= 1'b0;
      busy <= 1'b1;
      needs_config <= 1'b0;
      clear_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      state <= state_next;
      open <= state_next == ST_RUN;
      busy <= state_next != ST_RUN;
      needs_config <= state_next == ST_LOAD;
      clear_start <= config_load;
      bist_start <= (state == ST_DRAIN) & drain_done & bist_pending;
    end
  end

  // Wait for clear_done and bist_done to fall before taking them as finished,
  // because both are levels left high by the previous run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_seen <= 1'b0;
    end else if (state_next != state) begin
      low_seen <= 1'b0;
    end else if ((state == ST_CLEAR && !clear_done) || (state == ST_BIST && !bist_done)) begin
      low_seen <= 1'b1;
    end
  end

  // drain wait and the command kind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_wait <= 3'd0;
      bist_pending <= 1'b0;
      drained_seen <= 1'b0;
    end else begin
      drained_seen <= drained;
      if (command_take) begin
        drain_wait <= 3'd0;
        bist_pending <= command_bist;
      end else if (state == ST_DRAIN && !(&drain_wait)) begin
        drain_wait <= drain_wait + 3'd1;
      end
    end
  end

  // register counter events
  logic [NUM_COUNTERS-1:0][1:0] increment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment[0] <= 2'(upd_accepted[0]) + 2'(upd_accepted[1]);
      increment[1] <= 2'(rec_sent);
    end
  end

  // count events
  logic [NUM_COUNTERS-1:0][15:0] counter;

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [15:0] count;

    ogu_clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | (|increment[i])),
      .test_en(scan_en),
      .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (!rst_n) begin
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
