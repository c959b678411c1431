// Slice stand-in for the top unit bench

module ogu_slice
  import ogu_pkg::*;
(
  input  logic                         clk,
  input  logic                         ring_clk,
  input  logic                         rst_n,
  input  logic                         ring_rst_n,
  input  logic [1:0]                   slice_id,

  input  logic                         upd0_valid,
  output logic                         upd0_ready,
  input  logic [UPD_BITS-1:0]          upd0_data,
  input  logic                         upd1_valid,
  output logic                         upd1_ready,
  input  logic [UPD_BITS-1:0]          upd1_data,

  output logic                         chg_valid,
  input  logic                         chg_ready,
  output logic [31:0]                  chg_data,

  output logic                         slice_busy,

  input  logic                         ring_in_valid,
  input  logic [15:0]                  ring_in_data,
  output logic                         ring_out_valid,
  output logic [15:0]                  ring_out_data,

  input  logic                         scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // Configuration load and the clear of eight banks of 128 rows
  localparam int OPEN_DELAY = 8 + BANK_ROWS;
  localparam int LANE_DEPTH = 4;

  // state the bench reads and sets
  int                  errors = 0;
  int                  stall_percent = 0;
  int                  busy_hold = 0;
  int                  queued = 0;
  logic [15:0]         grid [GRID_SIZE * GRID_SIZE];
  logic [31:0]         records [$];

  logic [UPD_BITS-1:0] lanes [2][$];
  logic                lane_scan_known [2];
  logic [5:0]          lane_scan [2];
  logic [2:0]          seq;
  logic                showing;
  int                  open_count;
  logic                core_sync_n;
  logic                core_rst_n;
  logic                ring_sync_n;
  logic                ring_rst_sync_n;

  logic                in_valid [2];
  logic                in_ready [2];
  logic [UPD_BITS-1:0] in_data [2];
  logic                held_valid [2];
  logic [UPD_BITS-1:0] held_data [2];

  assign in_valid[0] = upd0_valid;
  assign in_valid[1] = upd1_valid;
  assign in_data[0] = upd0_data;
  assign in_data[1] = upd1_data;
  assign upd0_ready = in_ready[0];
  assign upd1_ready = in_ready[1];
  assign scan_out = '0;

  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
  end

  function automatic void error(string text);
    if (errors < 5) begin
      $display("ERROR %s: %s", instance_name, text);
    end
    errors++;
  endfunction

  // Synchronize both resets
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_n <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_sync_n <= 1'b1;
      core_rst_n <= core_sync_n;
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync_n <= 1'b0;
      ring_rst_sync_n <= 1'b0;
    end else begin
      ring_sync_n <= 1'b1;
      ring_rst_sync_n <= ring_sync_n;
    end
  end

  // Forward ring flits through one register
  always @(posedge ring_clk) begin
    ring_out_valid <= ring_rst_sync_n & ring_in_valid;
    ring_out_data <= ring_in_data;
  end

  // Cell of an update word, with x[1:0] restored from the slice and y[0]
  function automatic int cell_of(logic [UPD_BITS-1:0] word);
    logic [6:0] x;
    logic [6:0] y;
    y = word[11:5];
    x = {word[4:0], slice_id[1] ^ y[0], slice_id[0]};
    return int'(y) * GRID_SIZE + int'(x);
  endfunction

  // Retire a pending state and queue a record on a threshold crossing
  function automatic void retire(int index);
    logic [15:0] word;
    logic [7:0]  level;
    int          sum;
    logic [7:0]  next_level;
    logic        was_occupied;
    logic        now_occupied;
    word = grid[index];
    level = word_level(word);
    sum = int'($signed(level)) + int'($signed(word_state(word) == ST_HIT ? HIT_INC_DEFAULT : FREE_INC_DEFAULT));
    sum = sum > 127 ? 127 : (sum < -128 ? -128 : sum);
    next_level = sum[7:0];
    was_occupied = $signed(level) > $signed(THRESHOLD_DEFAULT);
    now_occupied = $signed(next_level) > $signed(THRESHOLD_DEFAULT);
    if (was_occupied != now_occupied) begin
      records.push_back({seq, word_stamp(word), now_occupied, next_level, 7'(index / GRID_SIZE),
                         7'(index % GRID_SIZE)});
      seq = seq + 3'd1;
    end
    grid[index] = make_word(next_level, word_stamp(word), ST_NONE);
  endfunction

  // Apply one update by the cell word rules
  function automatic void apply(logic [1:0] op, logic [5:0] stamp, int index);
    logic [15:0] word;
    word = grid[index];
    if (word_state(word) != ST_NONE && word_stamp(word) == stamp) begin
      if (op == OP_HIT) begin
        grid[index] = make_word(word_level(word), stamp, ST_HIT);
      end
      return;
    end
    if (word_state(word) != ST_NONE) begin
      retire(index);
    end
    grid[index] = make_word(word_level(grid[index]), stamp, op);
  endfunction

  function automatic void sweep(logic [5:0] stamp);
    for (int index = 0; index < GRID_SIZE * GRID_SIZE; index++) begin
      if (word_state(grid[index]) != ST_NONE && word_stamp(grid[index]) == stamp) begin
        retire(index);
      end
    end
  endfunction

  // Every update on a lane between two closes carries the stamp of the scan
  // that the next close ends.
  function automatic void note_lane_stamp(int lane, logic [1:0] op, logic [5:0] stamp);
    string kind;
    kind = op == OP_CLOSE ? "close" : "update";
    if (lane_scan_known[lane] && lane_scan[lane] != stamp) begin
      error($sformatf("lane %0d: %s of scan %0d follows updates of scan %0d without a close", lane, kind, stamp,
                      lane_scan[lane]));
    end
    lane_scan_known[lane] = op != OP_CLOSE;
    lane_scan[lane] = stamp;
  endfunction

  always @(posedge clk) begin
    logic [UPD_BITS-1:0] head [2];
    bit                  is_close [2];
    bit                  held_busy;

    if (!core_rst_n) begin
      for (int l = 0; l < 2; l++) begin
        lanes[l].delete();
        lane_scan_known[l] = 1'b0;
        held_valid[l] = 1'b0;
        in_ready[l] <= 1'b0;
      end
      records.delete();
      seq = '0;
      showing = 1'b0;
      open_count = 0;
      chg_valid <= 1'b0;
      slice_busy <= 1'b1;
    end else begin

      // check the lane handshake rules
      for (int l = 0; l < 2; l++) begin
        if (held_valid[l] && (!in_valid[l] || in_data[l] != held_data[l])) begin
          error($sformatf("lane %0d: valid fell or data changed while ready was low", l));
        end
        held_valid[l] = in_valid[l] && !in_ready[l];
        held_data[l] = in_data[l];
      end

      // take updates
      for (int l = 0; l < 2; l++) begin
        if (in_valid[l] && in_ready[l]) begin
          lanes[l].push_back(in_data[l]);
        end
      end

      // Apply one entry of each lane, and a close only when both lanes hold one
      for (int l = 0; l < 2; l++) begin
        is_close[l] = lanes[l].size() > 0 && lanes[l][0][UPD_BITS-1 -: 2] == OP_CLOSE;
        if (lanes[l].size() > 0 && !is_close[l]) begin
          head[l] = lanes[l].pop_front();
          note_lane_stamp(l, head[l][UPD_BITS-1 -: 2], head[l][UPD_BITS-3 -: 6]);
          if (head[l][UPD_BITS-1 -: 2] != OP_FREE && head[l][UPD_BITS-1 -: 2] != OP_HIT) begin
            error($sformatf("lane %0d: op %0d", l, head[l][UPD_BITS-1 -: 2]));
          end else begin
            apply(head[l][UPD_BITS-1 -: 2], head[l][UPD_BITS-3 -: 6], cell_of(head[l]));
          end
        end
      end
      if (is_close[0] && is_close[1]) begin
        head[0] = lanes[0].pop_front();
        head[1] = lanes[1].pop_front();
        note_lane_stamp(0, OP_CLOSE, head[0][UPD_BITS-3 -: 6]);
        note_lane_stamp(1, OP_CLOSE, head[1][UPD_BITS-3 -: 6]);
        if (head[0][UPD_BITS-3 -: 6] != head[1][UPD_BITS-3 -: 6]) begin
          error($sformatf("closes of scans %0d and %0d meet at the lane heads", head[0][UPD_BITS-3 -: 6],
                          head[1][UPD_BITS-3 -: 6]));
        end
        sweep(head[0][UPD_BITS-3 -: 6]);
      end
      queued = lanes[0].size() + lanes[1].size();

      // Clear the grid while busy after reset, then open
      if (open_count < OPEN_DELAY) begin
        if (open_count == 0) begin
          for (int index = 0; index < GRID_SIZE * GRID_SIZE; index++) begin
            grid[index] = '0;
          end
        end
        open_count++;
      end

      // Stay busy for the cycles that the bench asks for, with both lanes closed as in a clear
      held_busy = busy_hold > 0;
      if (held_busy) busy_hold--;
      slice_busy <= open_count < OPEN_DELAY || held_busy;

      // Ready is random under stall_percent and falls when a lane fills.
      for (int l = 0; l < 2; l++) begin
        in_ready[l] <= open_count >= OPEN_DELAY && !held_busy && lanes[l].size() < LANE_DEPTH - 1 &&
                       $urandom_range(99) >= stall_percent;
      end

      // Offer records, holding each until it is taken
      if (chg_valid && chg_ready) begin
        void'(records.pop_front());
        showing = 1'b0;
      end
      if (!showing && records.size() > 0 && $urandom_range(99) >= stall_percent) begin
        showing = 1'b1;
      end
      chg_valid <= showing;
      chg_data <= showing ? records[0] : '0;
    end
  end

endmodule
