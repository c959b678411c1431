// Spine crossbar

module ogu_spine_xbar
  import ogu_pkg::*;
#(
  parameter int NUM_WALKERS = 8,
  localparam int COUNT_BITS = $clog2(NUM_WALKERS + 1)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  output logic                     advance,
  input  logic [NUM_WALKERS-1:0]   cell_valid,
  input  logic [NUM_WALKERS-1:0]   cell_hit,
  input  logic [NUM_WALKERS*7-1:0] cell_x,
  input  logic [NUM_WALKERS*7-1:0] cell_y,

  input  logic [5:0]               scan_stamp,
  input  logic                     close_issue,
  output logic                     spine_empty,

  input  logic [3:0]               slice_busy,
  output logic [7:0]               upd_valid,
  input  logic [7:0]               upd_ready,
  output logic [8*UPD_BITS-1:0]    upd_data,

  output logic [COUNT_BITS-1:0]    updates_emitted,
  output logic [COUNT_BITS-1:0]    updates_filtered
);

  // Sized by the spine cycle model on the centre scan
  localparam int FIFO_DEPTH = 3;
  localparam int HISTORY = 2;
  localparam int LEVEL_BITS = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic       hit;
    logic [6:0] y;
    logic [6:0] x;
  } cell_t;

  typedef struct packed {
    logic [1:0] slice;
    cell_t      update;
  } entry_t;

  cell_t [NUM_WALKERS-1:0] walker_cell;
  logic [NUM_WALKERS-1:0] consume;
  logic [NUM_WALKERS-1:0] duplicate;
  logic [NUM_WALKERS-1:0] push;
  logic [NUM_WALKERS-1:0] pop;
  logic [NUM_WALKERS-1:0] full_next;
  logic [NUM_WALKERS-1:0] head_valid;
  logic [NUM_WALKERS-1:0] fifo_busy;
  logic                   any_full;

  cell_t [NUM_WALKERS-1:0][HISTORY-1:0] history;
  logic  [NUM_WALKERS-1:0][HISTORY-1:0] history_valid;
  entry_t [NUM_WALKERS-1:0] head;
  logic  [NUM_WALKERS-1:0][LEVEL_BITS-1:0] level;

  logic [3:0][1:0][NUM_WALKERS-1:0] lane_pick;
  logic [3:0][1:0]                  lane_valid;
  logic [3:0][1:0][UPD_BITS-1:0]   lane_data;
  logic [3:0][1:0]                  lane_free;
  logic [3:0][1:0]                  mid_ready;
  logic [3:0][1:0]                  mid_busy;

  // Any full fifo holds every walker, so the walkers move in step. A walker
  // then stays one or two cells behind the walker of the previous ray, which
  // the history compare relies on.
  assign advance = !any_full;

  // Walker cells and the history filter
  // A cell is dropped when the walker of the previous ray has sent the same
  // cell in this scan, as a hit or both as free. That walker is taken as the
  // one below, because dispatch rotates upwards.
  for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_walker
    localparam int PREVIOUS = (w + NUM_WALKERS - 1) % NUM_WALKERS;
    logic [HISTORY-1:0] match;
    logic               history_clk;
    logic               fifo_clk;
    logic [LEVEL_BITS-1:0] level_kept;
    logic [LEVEL_BITS-1:0] level_popped;
    entry_t              incoming;
    entry_t [FIFO_DEPTH-1:0] slot_kept;
    entry_t [FIFO_DEPTH-1:0] slot_popped;
    cell_t [HISTORY-1:0] recent;
    entry_t [FIFO_DEPTH-1:0] slot;

    assign walker_cell[w].hit = cell_hit[w];
    assign walker_cell[w].y = cell_y[7*w +: 7];
    assign walker_cell[w].x = cell_x[7*w +: 7];

    for (genvar i = 0; i < HISTORY; i++) begin : g_match
      assign match[i] = history_valid[PREVIOUS][i] & (history[PREVIOUS][i].x == walker_cell[w].x) &
                        (history[PREVIOUS][i].y == walker_cell[w].y) & (history[PREVIOUS][i].hit | !walker_cell[w].hit);
    end

    assign consume[w] = cell_valid[w] & advance;
    assign duplicate[w] = consume[w] & (|match);
    assign push[w] = consume[w] & !(|match);

    // Recent cells of this walker
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_valid[w] <= '0;
      end else begin
        for (int i = 0; i < HISTORY; i++) begin
          if (close_issue) begin
            history_valid[w][i] <= 1'b0;
          end else if (consume[w]) begin
            if (i == 0) begin
              history_valid[w][i] <= !slice_busy[hash_slice(walker_cell[w].x, walker_cell[w].y)];
            end else begin
              history_valid[w][i] <= history_valid[w][i-1] & !slice_busy[hash_slice(recent[i-1].x, recent[i-1].y)];
            end
          end else begin
            history_valid[w][i] <= history_valid[w][i] & !slice_busy[hash_slice(recent[i].x, recent[i].y)];
          end
        end
      end
    end

    ogu_clock_gate u_history_gate (
      .clk(clk),
      .enable(consume[w]),
      .test_en(scan_en),
      .gclk(history_clk)
    );

    always_ff @(posedge history_clk) begin
      recent[0] <= walker_cell[w];
      for (int i = 1; i < HISTORY; i++) begin
        recent[i] <= recent[i-1];
      end
    end

    assign history[w] = recent;

    // Walker fifo, head in slot 0
    // Both outcomes of the pop are prepared and pop selects at the end, because
    // pop is the last signal of the arbitration.
    assign head_valid[w] = level[w] != '0;
    assign fifo_busy[w] = head_valid[w];
    assign incoming.slice = hash_slice(walker_cell[w].x, walker_cell[w].y);
    assign incoming.update = walker_cell[w];
    assign level_kept = level[w] + LEVEL_BITS'(push[w]);
    assign level_popped = level[w] + LEVEL_BITS'(push[w]) - 1'b1;
    assign full_next[w] = pop[w] ? (level_popped == LEVEL_BITS'(FIFO_DEPTH)) : (level_kept == LEVEL_BITS'(FIFO_DEPTH));

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_slot
      localparam int ABOVE = (i < FIFO_DEPTH - 1) ? i + 1 : i;
      assign slot_kept[i] = (push[w] && (level[w] == LEVEL_BITS'(i))) ? incoming : slot[i];
      assign slot_popped[i] = (push[w] && (level[w] == LEVEL_BITS'(i + 1))) ? incoming : slot[ABOVE];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level[w] <= '0;
      end else begin
        level[w] <= pop[w] ? level_popped : level_kept;
      end
    end

    ogu_clock_gate u_fifo_gate (
      .clk(clk),
      .enable(push[w] | pop[w]),
      .test_en(scan_en),
      .gclk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
      slot <= pop[w] ? slot_popped : slot_kept;
    end

    assign head[w] = slot[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_full <= 1'b0;
    end else begin
      any_full <= |full_next;
    end
  end

  // Slice arbitration, two grants per slice
  // Both grants are found in parallel: a requester is first when no request
  // is ahead of it in the rotating order, and second when exactly one is.
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [NUM_WALKERS-1:0] request;
    logic [NUM_WALKERS-1:0] priority_mask;
    logic [NUM_WALKERS-1:0] first;
    logic [NUM_WALKERS-1:0] second;
    logic [NUM_WALKERS-1:0] last;

    for (genvar w = 0; w < NUM_WALKERS; w++) begin : g_request
      logic [NUM_WALKERS-1:0] ahead;
      logic [NUM_WALKERS-1:0] competing;
      logic                   one_ahead;
      logic                   two_ahead;

      assign request[w] = head_valid[w] & (head[w].slice == 2'(s));

      always_comb begin
        for (int v = 0; v < NUM_WALKERS; v++) begin
          ahead[v] = (v != w) && ((priority_mask[v] && !priority_mask[w]) ||
                                  ((v < w) && (priority_mask[v] == priority_mask[w])));
        end
      end

      assign competing = request & ahead;

      always_comb begin
        one_ahead = 1'b0;
        two_ahead = 1'b0;
        for (int v = 0; v < NUM_WALKERS; v++) begin
          two_ahead = two_ahead | (one_ahead & competing[v]);
          one_ahead = one_ahead | competing[v];
        end
      end

      assign first[w] = request[w] & !one_ahead;
      assign second[w] = request[w] & one_ahead & !two_ahead;
    end

    // A blocked lane 0 hands the first grant to lane 1
    assign lane_pick[s][0] = lane_free[s][0] ? first : '0;
    assign lane_pick[s][1] = lane_free[s][1] ? (lane_free[s][0] ? second : first) : '0;
    assign last = (|lane_pick[s][1]) ? lane_pick[s][1] : lane_pick[s][0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '1;
      end else if (|last) begin
        priority_mask <= ~((last << 1) - 1'b1);
      end
    end
  end

  // Name every grant, because Icarus takes no variable index on an outer
  // packed dimension.
  assign pop = lane_pick[0][0] | lane_pick[0][1] | lane_pick[1][0] | lane_pick[1][1] |
               lane_pick[2][0] | lane_pick[2][1] | lane_pick[3][0] | lane_pick[3][1];

  // Lane registers and mid-spine skid buffers
  for (genvar s = 0; s < 4; s++) begin : g_lane_slice
    for (genvar l = 0; l < 2; l++) begin : g_lane
      cell_t       picked;
      logic        lane_load;
      logic        lane_move;
      logic        lane_clk;
      logic        main_valid;
      logic        skid_valid;
      logic        main_pop;
      logic        main_load;
      logic        skid_load;
      logic [UPD_BITS-1:0] main_data;
      logic [UPD_BITS-1:0] skid_data;
      logic        main_clk;
      logic        skid_clk;

      always_comb begin
        picked = '0;
        for (int w = 0; w < NUM_WALKERS; w++) begin
          picked = picked | (lane_pick[s][l][w] ? head[w].update : '0);
        end
      end

      assign lane_load = (|lane_pick[s][l]) | close_issue;
      assign lane_move = lane_valid[s][l] & mid_ready[s][l];
      assign lane_free[s][l] = !lane_valid[s][l] | mid_ready[s][l];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lane_valid[s][l] <= 1'b0;
        end else begin
          lane_valid[s][l] <= lane_load | (lane_valid[s][l] & !lane_move);
        end
      end

      ogu_clock_gate u_lane_gate (
        .clk(clk),
        .enable(lane_load),
        .test_en(scan_en),
        .gclk(lane_clk)
      );

      // Close markers go out on every lane of every slice while the spine is empty
      always_ff @(posedge lane_clk) begin
        if (close_issue) begin
          lane_data[s][l] <= {OP_CLOSE, scan_stamp, 12'd0};
        end else begin
          lane_data[s][l] <= {picked.hit ? OP_HIT : OP_FREE, scan_stamp, picked.y, picked.x[6:2]};
        end
      end

      // Mid-spine skid buffer, ready back to the lane register is a flop
      assign main_pop = main_valid & upd_ready[2*s+l];
      assign main_load = (main_pop | !main_valid) & (skid_valid | lane_move);
      assign skid_load = lane_move & main_valid & !main_pop;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else begin
          main_valid <= (main_valid & !main_pop) | skid_valid | lane_move;
          skid_valid <= skid_valid ? !main_pop : skid_load;
        end
      end

      ogu_clock_gate u_main_gate (
        .clk(clk),
        .enable(main_load),
        .test_en(scan_en),
        .gclk(main_clk)
      );

      always_ff @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : lane_data[s][l];
      end

      ogu_clock_gate u_skid_gate (
        .clk(clk),
        .enable(skid_load),
        .test_en(scan_en),
        .gclk(skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        skid_data <= lane_data[s][l];
      end

      assign mid_ready[s][l] = !skid_valid;
      assign mid_busy[s][l] = main_valid | skid_valid;
      assign upd_valid[2*s+l] = main_valid;
      assign upd_data[UPD_BITS*(2*s+l) +: UPD_BITS] = main_data;
    end
  end

  assign spine_empty = !(|fifo_busy) & !(|lane_valid) & !(|mid_busy);

  // Counter events
  function automatic logic [COUNT_BITS-1:0] count_ones(logic [NUM_WALKERS-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      total = total + COUNT_BITS'(bits[w]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updates_emitted <= '0;
      updates_filtered <= '0;
    end else begin
      updates_emitted <= count_ones(consume);
      updates_filtered <= count_ones(duplicate);
    end
  end

endmodule
