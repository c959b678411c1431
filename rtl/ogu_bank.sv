// Grid bank pipeline

module ogu_bank
  import ogu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        clear_start,
  output logic        clear_busy,
  input  logic [7:0]  hit_inc,
  input  logic [7:0]  free_inc,
  input  logic [7:0]  threshold,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_op,
  input  logic [5:0]  req_stamp,
  input  logic [6:0]  req_row,
  input  logic [1:0]  req_word,
  output logic        idle,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [23:0] rec_data,
  output logic        ram_ren,
  output logic [6:0]  ram_raddr,
  output logic        ram_wen,
  output logic [6:0]  ram_waddr,
  output logic [63:0] ram_wdata,
  output logic [63:0] ram_wmask,
  input  logic [63:0] ram_rdata
);

  // A read holds a record slot from issue until its record leaves the buffer.
  // With a record from every op and the buffer draining each cycle, the read,
  // update and write stages and the buffer head hold four slots, so five keep
  // one op per cycle going.
  localparam int QUEUE_DEPTH = 4;
  localparam int RECORD_DEPTH = 5;

  // queue
  logic [16:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic        queue_empty;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;

  // queue head
  logic        incoming;
  logic [16:0] head;
  logic        head_close;
  logic        queue_update;
  logic        bypass_update;
  logic [1:0]  head_op;
  logic [5:0]  head_stamp;
  logic [6:0]  head_row;
  logic [1:0]  head_word;

  // issue
  logic [3:0]  record_used;
  logic        slot_free;
  logic        sweep_forced;
  logic        issue_update;
  logic        issue_sweep;
  logic        close_pop;
  logic        head_pop;

  // sweep
  logic        sweep_active;
  logic [5:0]  sweep_stamp;
  logic [8:0]  sweep_index;
  logic [1:0]  sweep_wait;

  // clear
  logic        clear_writing;
  logic [6:0]  clear_row;

  // read-address register
  logic        read_valid;
  logic        read_sweep;
  logic        read_hit;
  logic [5:0]  read_stamp;
  logic [6:0]  read_row;
  logic [1:0]  read_word;
  logic        match_update;
  logic        match_write;

  // update stage
  logic        update_valid;
  logic        update_sweep;
  logic        update_hit;
  logic [5:0]  update_stamp;
  logic [6:0]  update_row;
  logic [1:0]  update_word;
  logic        forward_write;
  logic        forward_written;
  logic [3:0]  select_memory;
  logic [15:0] current;
  logic [7:0]  old_level;
  logic [5:0]  old_stamp;
  logic [1:0]  old_state;
  logic [8:0]  sum_hit;
  logic [8:0]  sum_free;
  logic [7:0]  level_hit;
  logic [7:0]  level_free;
  logic        state_pending;
  logic        stamp_match;
  logic        merge;
  logic        retire;
  logic        write_needed;
  logic        state_hit;
  logic [7:0]  new_level;
  logic [5:0]  new_stamp;
  logic [1:0]  new_state;

  // write register
  logic        write_valid;
  logic        write_enable;
  logic        write_retire;
  logic [6:0]  write_row;
  logic [1:0]  write_word;
  logic [3:0]  write_mask;
  logic [15:0] write_data;
  logic [7:0]  write_old_level;
  logic [5:0]  write_old_stamp;

  // written-data register
  logic [15:0] written_data;

  // record buffer
  logic [23:0] record_entry [RECORD_DEPTH];
  logic [2:0]  record_count;
  logic        record_push;
  logic        record_pop;
  logic        old_occupied;
  logic        new_occupied;
  logic [23:0] record_in;

  // select queue head or bypass
  assign queue_empty = queue_read == queue_write;
  assign queue_full = (queue_read[1:0] == queue_write[1:0]) & (queue_read[2] != queue_write[2]);
  assign req_ready = enable & ~queue_full & ~clear_busy;
  assign incoming = req_valid & req_ready;
  assign head = queue_empty ? {req_op, req_stamp, req_row, req_word} : queue_entry[queue_read[1:0]];
  assign head_op = head[16:15];
  assign head_stamp = head[14:9];
  assign head_row = head[8:2];
  assign head_word = head[1:0];
  assign head_close = (~queue_empty | incoming) & (head_op == OP_CLOSE);

  // reserve a record slot for every read
  assign record_used = 4'(record_count) + 4'(read_valid) + 4'(update_valid) + 4'(write_retire);
  assign slot_free = (record_used < 4'(RECORD_DEPTH)) & ~clear_busy;

  // arbitrate between update and sweep
  // While a sweep runs, a request that finds the queue empty is queued and
  // issues in the next slot. This keeps the request inputs out of the sweep
  // decision, which then depends on registers only.
  assign queue_update = ~queue_empty & (queue_entry[queue_read[1:0]][16:15] != OP_CLOSE);
  assign bypass_update = queue_empty & ~sweep_active & incoming & (req_op != OP_CLOSE);
  assign sweep_forced = sweep_active & (sweep_wait == 2'd3);
  assign issue_sweep = slot_free & sweep_active & (sweep_forced | ~queue_update);
  assign issue_update = slot_free & ~sweep_forced & (queue_update | bypass_update);
  assign close_pop = head_close & ~sweep_active;
  assign head_pop = issue_update | close_pop;

  // update queue pointers
  // A request is queued unless it finds the queue empty with no sweep running
  // and then issues or, as a close, starts its sweep at once. The push is
  // written out from the request so that it skips the issue decision.
  assign queue_pop = head_pop & ~queue_empty;
  assign queue_push = incoming & ~(queue_empty & ~sweep_active & ((req_op == OP_CLOSE) | slot_free));

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      queue_read <= 3'd0;
      queue_write <= 3'd0;
    end else begin
      queue_read <= queue_read + 3'(queue_pop);
      queue_write <= queue_write + 3'(queue_push);
    end
  end

  // Write every offered request into the free tail slot, so that the slot
  // enable does not wait for the issue decision. A bypassed request leaves
  // a copy there that the unchanged write pointer ignores.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    logic        entry_clock;
    logic [16:0] entry;

    ogu_clock_gate u_gate (
      .clk(clk),
      .enable(req_valid & ~queue_full & (queue_write[1:0] == 2'(i))),
      .test_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {req_op, req_stamp, req_row, req_word};
    end

    assign queue_entry[i] = entry;
  end

  // run close sweep
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      sweep_active <= 1'b0;
      sweep_wait <= 2'd0;
    end else begin
      if (close_pop) begin
        sweep_active <= 1'b1;
      end else if (issue_sweep && (sweep_index == 9'd511)) begin
        sweep_active <= 1'b0;
      end
      if (issue_sweep || close_pop) begin
        sweep_wait <= 2'd0;
      end else if (issue_update && sweep_active) begin
        sweep_wait <= sweep_wait + 2'd1;
      end
    end
  end

  logic sweep_clock;

  ogu_clock_gate u_sweep_gate (
    .clk(clk),
    .enable(close_pop | issue_sweep),
    .test_en(scan_en),
    .gclk(sweep_clock)
  );

  always_ff @(posedge sweep_clock) begin
    if (close_pop) begin
      sweep_stamp <= head_stamp;
      sweep_index <= 9'd0;
    end else begin
      sweep_index <= sweep_index + 9'd1;
    end
  end

  // step clear through every row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_writing <= 1'b0;
      clear_busy <= 1'b0;
    end else if (clear_start) begin
      clear_writing <= 1'b1;
      clear_busy <= 1'b1;
    end else begin
      if (clear_row == 7'd127) begin
        clear_writing <= 1'b0;
      end
      clear_busy <= clear_writing;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_start) begin
      clear_row <= 7'd0;
    end else if (clear_writing) begin
      clear_row <= clear_row + 7'd1;
    end
  end

  // load read-address register
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_update | issue_sweep;
    end
  end

  always_ff @(posedge clk) begin
    read_sweep <= issue_sweep;
    read_hit <= head_op == OP_HIT;
    read_stamp <= issue_sweep ? sweep_stamp : head_stamp;
    read_row <= issue_sweep ? sweep_index[8:2] : head_row;
    read_word <= issue_sweep ? sweep_index[1:0] : head_word;
  end

  assign ram_ren = read_valid;
  assign ram_raddr = read_row;

  // match against the two ops ahead
  assign match_update = update_valid & (read_row == update_row) & (read_word == update_word);
  assign match_write = write_valid & (read_row == write_row) & (read_word == write_word);

  // load update stage
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_sweep <= read_sweep | ~read_valid;
    update_hit <= read_hit;
    update_stamp <= read_stamp;
    update_row <= read_row;
    update_word <= read_word;
    forward_write <= match_update;
    forward_written <= match_write & ~match_update;
    for (int w = 0; w < ROW_WORDS; w++) begin
      select_memory[w] <= read_valid & ~match_update & ~match_write & (read_word == 2'(w));
    end
  end

  // select forwarded or macro word
  always_comb begin
    current = ({16{forward_write}} & write_data) | ({16{forward_written}} & written_data);
    for (int w = 0; w < ROW_WORDS; w++) begin
      current = current | ({16{select_memory[w]}} & ram_rdata[16*w +: 16]);
    end
  end

  assign old_level = current[15:8];
  assign old_stamp = current[7:2];
  assign old_state = current[1:0];

  // add both increments with saturation
  assign sum_hit = {old_level[7], old_level} + {hit_inc[7], hit_inc};
  assign sum_free = {old_level[7], old_level} + {free_inc[7], free_inc};
  assign level_hit = (sum_hit[8] != sum_hit[7]) ? {sum_hit[8], {7{~sum_hit[8]}}} : sum_hit[7:0];
  assign level_free = (sum_free[8] != sum_free[7]) ? {sum_free[8], {7{~sum_free[8]}}} : sum_free[7:0];

  // decide merge or retire
  assign state_pending = old_state != ST_NONE;
  assign stamp_match = old_stamp == update_stamp;
  assign merge = state_pending & stamp_match & ~update_sweep;
  assign retire = state_pending & (stamp_match == update_sweep);
  assign write_needed = update_sweep ? retire : (~merge | (update_hit & ~old_state[1]));
  assign state_hit = update_hit | (merge & old_state[1]);

  // build new word
  assign new_level = retire ? (old_state[1] ? level_hit : level_free) : old_level;
  assign new_stamp = update_sweep ? old_stamp : update_stamp;
  assign new_state = update_sweep ? (retire ? ST_NONE : old_state) : (state_hit ? ST_HIT : ST_FREE);

  // load write register
  // Clear writes take the zero word that an empty update stage computes: no
  // source is selected and the sweep flag is set, so nothing is retired. This
  // keeps the clear select off the update path.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      write_valid <= 1'b0;
      write_enable <= 1'b0;
      write_retire <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_enable <= clear_writing | (update_valid & write_needed);
      write_retire <= update_valid & retire;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= clear_writing ? clear_row : update_row;
    write_word <= update_word;
    for (int w = 0; w < ROW_WORDS; w++) begin
      write_mask[w] <= clear_writing | (update_word == 2'(w));
    end
    write_data <= {new_level, new_stamp, new_state};
    write_old_level <= old_level;
    write_old_stamp <= old_stamp;
  end

  assign ram_wen = write_enable;
  assign ram_waddr = write_row;
  assign ram_wdata = {ROW_WORDS{write_data}};
  always_comb begin
    for (int w = 0; w < ROW_WORDS; w++) begin
      ram_wmask[16*w +: 16] = {16{write_mask[w]}};
    end
  end

  // keep written word for the read at the write edge
  always_ff @(posedge clk) begin
    written_data <= write_data;
  end

  // find threshold crossing
  assign old_occupied = $signed(write_old_level) > $signed(threshold);
  assign new_occupied = $signed(write_data[15:8]) > $signed(threshold);
  assign record_push = write_retire & (old_occupied != new_occupied);
  assign record_in = {write_old_stamp, new_occupied, write_data[15:8], write_row, write_word};

  // shift record buffer
  assign rec_valid = record_count != 3'd0;
  assign rec_data = record_entry[0];
  assign record_pop = rec_valid & rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      record_count <= 3'd0;
    end else begin
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end
  end

  // The last entry never shifts, so its clock runs only for a new record.
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    // Compare the index in a parameter, because Icarus fails on a genvar
    // compare inside a port expression.
    localparam bit SHIFTS = i < RECORD_DEPTH - 1;

    logic        take;
    logic        entry_clock;
    logic [23:0] entry;

    assign take = record_push & (32'(record_count) == i + 32'(record_pop));

    ogu_clock_gate u_gate (
      .clk(clk),
      .enable(take | (record_pop & SHIFTS)),
      .test_en(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (take || (i == RECORD_DEPTH - 1)) begin
        entry <= record_in;
      end else begin
        entry <= record_entry[(i + 1) % RECORD_DEPTH];
      end
    end

    assign record_entry[i] = entry;
  end

  // report idle
  assign idle = queue_empty & ~read_valid & ~update_valid & ~write_valid & ~write_enable & ~sweep_active & ~rec_valid & ~clear_busy;

endmodule
