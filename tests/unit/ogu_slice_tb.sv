// Slice unit testbench

`timescale 1ns / 1ps

module ogu_slice_tb;
  import ogu_pkg::*;

  localparam logic [1:0] SLICE = 2'd2;
  localparam logic [2:0] STATION = 3'd6;
  localparam int PROBE_BANK = 5;
  localparam int TIMEOUT_CYCLES = 400000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [1:0]  upd_valid = '0;
  logic [1:0]  upd_ready;
  logic [UPD_BITS-1:0] upd_data [2];
  logic        chg_valid;
  logic        chg_ready = 1'b0;
  logic [31:0] chg_data;
  logic        slice_busy;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  // Run the core clock from +period_ns
  real period_ns = 0.909;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    ogu_tb_pkg::clock_period = period_ns;
    ogu_tb_pkg::clock_origin = period_ns - high_ns;
    $display("clock: clk period %0.3f ns", period_ns);
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always #5 ring_clk = ~ring_clk;

  ogu_slice dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .slice_id(SLICE),
    .upd0_valid(upd_valid[0]),
    .upd0_ready(upd_ready[0]),
    .upd0_data(upd_data[0]),
    .upd1_valid(upd_valid[1]),
    .upd1_ready(upd_ready[1]),
    .upd1_data(upd_data[1]),
    .chg_valid(chg_valid),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .slice_busy(slice_busy),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int   errors = 0;
  int   cycle = 0;
  int   records_seen = 0;
  int   updates_sent = 0;
  logic [2:0] seq_expected = '0;
  logic [UPD_BITS-1:0] lane_items [2][$];
  logic [5:0]  last_stamp = 6'd0;
  logic [6:0]  pool_x [48];
  logic [6:0]  pool_y [48];
  logic        stall_chg = 1'b0;
  int          ready_percent = 70;
  int          valid_percent = 85;

  function automatic void fail(string message);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    errors++;
  endfunction

  // Lane word of an update, without the x bits that select the slice
  function automatic logic [UPD_BITS-1:0] lane_word(logic [1:0] op, logic [5:0] stamp, logic [6:0] y, logic [6:0] x);
    return {op, stamp, y, x[6:2]};
  endfunction

  function automatic logic [UPD_BITS-1:0] close_word(logic [5:0] stamp);
    return {OP_CLOSE, stamp, 12'd0};
  endfunction

  // Clear this slice in the reference and load its staged configuration
  function automatic void model_clear();
    ogu_ref_pkg::clear_slice(int'(SLICE));
    ogu_ref_pkg::forget_records();
  endfunction

  function automatic int records_waiting();
    int count;
    count = 0;
    for (int index = 0; index < ogu_ref_pkg::NUM_CELLS; index++) begin
      count += ogu_ref_pkg::expected[index].size();
    end
    return count;
  endfunction

  // Pick a cell of this slice, mostly from a small pool on three banks
  int burst_bank = -1;
  int pool_percent = 60;

  function automatic void pick_cell(output logic [6:0] x, output logic [6:0] y);
    int k;
    if (burst_bank >= 0) begin
      y = 7'($urandom_range(127));
      x = {2'($urandom_range(3)), 3'(burst_bank) ^ y[3:1], SLICE[1] ^ y[0], SLICE[0]};
    end else if ($urandom_range(99) < pool_percent) begin
      k = $urandom_range(47);
      x = pool_x[k];
      y = pool_y[k];
    end else begin
      x = 7'($urandom_range(127));
      y = 7'($urandom_range(127));
      x[0] = SLICE[0];
      x[1] = SLICE[1] ^ y[0];
    end
  endfunction

  function automatic void make_pool();
    for (int k = 0; k < 48; k++) begin
      pool_y[k] = 7'($urandom_range(15));
      pool_x[k] = {2'($urandom_range(3)), 3'($urandom_range(2)) ^ pool_y[k][3:1], SLICE[1] ^ pool_y[k][0], SLICE[0]};
    end
  endfunction

  // A phase with fresh stamps never reuses one, so a close that a bank
  // missed cannot be covered by a later scan of the same number.
  bit fresh_stamps = 1'b0;
  bit stamp_used [64];

  // Queue one scan on both lanes and apply it to the model
  function automatic void make_scan(int lane0_count, int lane1_count, int hit_percent);
    logic [5:0] stamp;
    logic [6:0] x;
    logic [6:0] y;
    logic [1:0] op;
    int counts [2];
    do begin
      stamp = 6'($urandom_range(63));
    end while (stamp == last_stamp || (fresh_stamps && stamp_used[stamp]));
    stamp_used[stamp] = 1'b1;
    last_stamp = stamp;
    counts[0] = lane0_count;
    counts[1] = lane1_count;
    for (int l = 0; l < 2; l++) begin
      for (int n = 0; n < counts[l]; n++) begin
        pick_cell(x, y);
        op = ($urandom_range(99) < hit_percent) ? OP_HIT : OP_FREE;
        lane_items[l].push_back(lane_word(op, stamp, y, x));
        ogu_ref_pkg::update(int'(x), int'(y), op, stamp);
        updates_sent++;
      end
      lane_items[l].push_back(close_word(stamp));
    end
    ogu_ref_pkg::close(stamp);
  endfunction

  function automatic void make_scans(int count);
    int hit_percent;
    for (int s = 0; s < count; s++) begin
      case ($urandom_range(2))
        0: hit_percent = 10;
        1: hit_percent = 50;
        default: hit_percent = 90;
      endcase
      if (s % 11 == 5) begin
        make_scan(0, 0, hit_percent);
      end else if (s % 9 == 1) begin
        // Queue short scans on one bank. A close waits at the bank queue
        // head for the previous sweep, and three updates behind it fill the
        // queue just as the next close reaches the lane heads.
        burst_bank = $urandom_range(7);
        for (int k = 0; k < 6; k++) begin
          if (k % 2 == 0) begin
            make_scan(3, 0, hit_percent);
          end else begin
            make_scan(2, 1, hit_percent);
          end
        end
        burst_bank = -1;
      end else if (s % 7 == 3) begin
        make_scan($urandom_range(150), 0, hit_percent);
      end else begin
        make_scan($urandom_range(150), $urandom_range(150), hit_percent);
      end
    end
  endfunction

  // Drive the lanes
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int l = 0; l < 2; l++) begin
      if (upd_valid[l] && upd_ready[l]) begin
        void'(lane_items[l].pop_front());
      end
      if (lane_items[l].size() > 0 && ($urandom_range(99) < valid_percent || (upd_valid[l] && !upd_ready[l]))) begin
        upd_valid[l] <= 1'b1;
        upd_data[l] <= lane_items[l][0];
      end else begin
        upd_valid[l] <= 1'b0;
        upd_data[l] <= 'x;
      end
    end
    chg_ready <= !stall_chg && ($urandom_range(99) < ready_percent);
  end

  // Check records as they leave
  always @(posedge clk) begin
    logic [6:0]  x;
    logic [6:0]  y;
    int          cell_index;
    ogu_ref_pkg::record_t want;
    if (chg_valid && chg_ready) begin
      x = chg_data[6:0];
      y = chg_data[13:7];
      cell_index = 128 * int'(y) + int'(x);
      records_seen++;
      if (chg_data[31:29] != seq_expected) begin
        fail($sformatf("record seq %0d, expected %0d", chg_data[31:29], seq_expected));
      end
      seq_expected <= chg_data[31:29] + 3'd1;
      if (hash_slice(x, y) != SLICE) begin
        fail($sformatf("record for (%0d,%0d) belongs to another slice", x, y));
      end else if (ogu_ref_pkg::expected[cell_index].size() == 0) begin
        fail($sformatf("unexpected record %h for (%0d,%0d)", chg_data[28:14], x, y));
      end else begin
        want = ogu_ref_pkg::expected[cell_index].pop_front();
        if (chg_data[28:14] != {want.stamp, want.occupied, want.level}) begin
          fail($sformatf("record for (%0d,%0d) is %h, expected %h", x, y, chg_data[28:14],
                         {want.stamp, want.occupied, want.level}));
        end
      end
    end
  end

  // Note each rise of slice_busy
  int busy_rises = 0;
  int busy_rise_cycle = 0;
  logic busy_before = 1'b1;

  always @(posedge clk) begin
    busy_before <= slice_busy;
    if (slice_busy && !busy_before) begin
      busy_rises++;
      busy_rise_cycle = cycle;
    end
  end

  // Stop a hung run
  always @(posedge clk) begin
    if (cycle == TIMEOUT_CYCLES + 100) begin
      fail("watchdog timeout");
      finish_test();
    end
  end

  // Check port rules
  always @(posedge clk) begin
    if (rst_n && (upd_ready[0] || upd_ready[1]) && slice_busy) begin
      fail("upd_ready high while slice_busy");
    end
    if (!rst_n && chg_valid === 1'b1 && cycle > 4) begin
      fail("chg_valid high in reset");
    end
    if (scan_out !== '0) begin
      fail("scan_out not zero");
    end
  end

  // Check the idle changed-cell output
  // While chg_valid is low the record fields keep the last record and seq
  // counts the send that ended it. The clear after a configuration load runs
  // with slice_busy high and may return seq to 0.
  logic        chg_compare = 1'b0;
  logic        chg_sent_before = 1'b0;
  logic [31:0] chg_data_before = '0;
  int          idle_cycles = 0;
  int          idle_after_send = 0;
  int          idle_seq_cleared = 0;

  always @(posedge clk) begin
    logic [2:0] seq_next;
    if (rst_n && chg_compare && !chg_valid) begin
      idle_cycles++;
      if (chg_sent_before) begin
        idle_after_send++;
      end
      seq_next = chg_data_before[31:29] + 3'(chg_sent_before);
      if (chg_data[28:0] !== chg_data_before[28:0]) begin
        fail($sformatf("chg_data changed from %h to %h while chg_valid was low", chg_data_before, chg_data));
      end else if (chg_data[31:29] !== seq_next && slice_busy && chg_data[31:29] == 3'd0) begin
        idle_seq_cleared++;
      end else if (chg_data[31:29] !== seq_next) begin
        fail($sformatf("idle chg_data seq is %0d, expected %0d", chg_data[31:29], seq_next));
      end
    end
    chg_compare <= rst_n;
    chg_sent_before <= chg_valid && chg_ready;
    chg_data_before <= chg_data;
  end

  // Collect coverage
  int lane_full_cycles = 0;
  int send_run = 0;
  int send_run_peak = 0;

  always @(posedge clk) begin
    if (upd_valid[0] && !upd_ready[0] && !slice_busy) begin
      lane_full_cycles++;
    end
    if (chg_valid && chg_ready) begin
      send_run++;
      if (send_run > send_run_peak) begin
        send_run_peak = send_run;
      end
    end else begin
      send_run = 0;
    end
  end

  // Compare the grid as the macro models logged its writes
  task automatic check_grid(string label);
    logic [6:0]  x;
    logic [6:0]  y;
    logic [15:0] word;
    logic [15:0] want;
    int          cell_index;
    int          mismatches;
    mismatches = 0;
    for (int b = 0; b < 8; b++) begin
      for (int r = 0; r < 128; r++) begin
        for (int w = 0; w < 4; w++) begin
          x = unhash_x(SLICE, 3'(b), 7'(r), 2'(w));
          y = unhash_y(SLICE, 3'(b), 7'(r), 2'(w));
          cell_index = 128 * int'(y) + int'(x);
          word = ogu_tb_pkg::cell_word(b, r, w);
          want = ogu_ref_pkg::grid[cell_index];
          if (word !== want) begin
            mismatches++;
            fail($sformatf("%s: grid word of cell (%0d,%0d) in bank %0d row %0d word %0d is %h, expected %h", label, x,
                           y, b, r, w, word, want));
          end
        end
      end
    end
    $display("%s: grid compared, %0d of 4096 words differ", label, mismatches);
  endtask

  task automatic check_records(string label);
    int left;
    left = records_waiting();
    if (left != 0) begin
      fail($sformatf("%s: %0d expected records never arrived", label, left));
    end
    $display("%s: %0d records expected, %0d received so far, %0d missing", label, ogu_ref_pkg::record_total,
             records_seen, left);
  endtask

  // Wait for empty lanes and a drained slice
  // The slice counts as drained after 48 cycles with no grid macro access
  // and no record offered, which covers its pipelines and the list.
  task automatic wait_drained(string label);
    int quiet;
    quiet = 0;
    while (quiet < 48) begin
      @(posedge clk);
      if (lane_items[0].size() == 0 && lane_items[1].size() == 0 && !upd_valid[0] && !upd_valid[1] && !chg_valid &&
          ogu_tb_pkg::cycle_now() - ogu_tb_pkg::last_access_cycle > 2) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle > TIMEOUT_CYCLES) begin
        fail($sformatf("%s: timeout, lanes hold %0d and %0d items, %0d records waiting, last macro access at cycle %0d",
                       label, lane_items[0].size(), lane_items[1].size(), records_waiting(),
                       ogu_tb_pkg::last_access_cycle));
        finish_test();
      end
    end
    $display("%s: drained at cycle %0d", label, cycle);
  endtask

  // Ring frames
  // Frames are driven a little after the ring clock edge, because Verilator
  // runs a non-blocking assignment in a task at once.
  localparam realtime RING_DRIVE_DELAY = 1.0;
  logic [15:0] ring_seen [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
    end
  end

  task automatic ring_write(logic [9:0] address, logic [15:0] data);
    logic [15:0] header;
    ring_seen.delete();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b1, 2'b00, STATION, address};
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = data;
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (4) @(posedge ring_clk);
    if (ring_seen.size() != 2) begin
      fail($sformatf("ring write to %h returned %0d flits", address, ring_seen.size()));
    end else begin
      header = ring_seen[0];
      if (!header[14] || header[13]) begin
        fail($sformatf("ring write to %h returned header %h", address, header));
      end
    end
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic ring_read(logic [9:0] address, logic [15:0] expected, string name);
    ring_seen.delete();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 2'b00, STATION, address};
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = '0;
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b0;
    repeat (4) @(posedge ring_clk);
    if (ring_seen.size() != 2 || !ring_seen[0][14] || ring_seen[0][13]) begin
      fail($sformatf("ring read of %s returned %0d flits", name, ring_seen.size()));
    end else if (ring_seen[1] != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", name, ring_seen[1], expected));
    end else begin
      $display("ring: %s reads %0d", name, ring_seen[1]);
    end
    repeat (20) @(posedge ring_clk);
  endtask

  task automatic finish_test();
    if (ogu_tb_pkg::unknown_paths != 0 || ogu_tb_pkg::bad_calls != 0) begin
      fail($sformatf("macro models could not place %0d paths and %0d accesses, first path %s",
                     ogu_tb_pkg::unknown_paths, ogu_tb_pkg::bad_calls, ogu_tb_pkg::unknown_path_first));
    end
    $display("coverage: %0d lane stall cycles, %0d records on consecutive cycles", lane_full_cycles, send_run_peak);
    $display("coverage: %0d idle output cycles checked, %0d of them right after a send, %0d seq returns to 0 in a clear",
             idle_cycles, idle_after_send, idle_seq_cleared);
    if (errors == 0) begin
      $display("PASS ogu_slice_tb (%0d records, %0d cycles)", records_seen, cycle);
      $display("BENCH PASS");
    end else begin
      $display("FAIL ogu_slice_tb (%0d errors)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Measure the lane to macro read latency on an idle slice
  task automatic probe_latency();
    logic [6:0] x;
    logic [6:0] y;
    longint     start;
    longint     read;
    y = 7'd9;
    x = {2'd1, 3'(PROBE_BANK) ^ y[3:1], SLICE[1] ^ y[0], SLICE[0]};
    last_stamp = 6'd17;
    lane_items[0].push_back(lane_word(OP_HIT, 6'd17, y, x));
    ogu_ref_pkg::update(int'(x), int'(y), OP_HIT, 6'd17);
    updates_sent++;
    do begin
      @(posedge clk);
    end while (!(upd_valid[0] && upd_ready[0]));
    start = ogu_tb_pkg::cycle_now();
    do begin
      @(posedge clk);
      read = ogu_tb_pkg::last_read_cycle[PROBE_BANK];
    end while (read <= start && ogu_tb_pkg::cycle_now() < start + 20);
    if (read - start != 2) begin
      fail($sformatf("lane to macro read took %0d edges, expected 2", read - start));
    end
    $display("probe: update captured at edge %0d, macro read at edge %0d", start, read);
    for (int l = 0; l < 2; l++) begin
      lane_items[l].push_back(close_word(6'd17));
    end
    ogu_ref_pkg::close(6'd17);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("ogu_slice_tb: slice %0d, seed %0d", SLICE, seed);
    upd_data[0] = 'x;
    upd_data[1] = 'x;
    ogu_ref_pkg::reset_ring();
    ogu_ref_pkg::reset_core();
    make_pool();

    // reset both domains
    repeat (5) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    if (!slice_busy || upd_ready != 2'b00) begin
      fail("slice open during reset");
    end
    while (slice_busy) begin
      @(posedge clk);
      if (cycle > 5000) begin
        fail("slice never left busy after reset");
        finish_test();
      end
    end
    $display("reset: slice open at cycle %0d", cycle);

    // latency probe
    probe_latency();

    // random scans with a long stall on the changed-cell port
    fresh_stamps = 1'b1;
    stamp_used[17] = 1'b1;
    make_scans(36);
    fresh_stamps = 1'b0;
    $display("phase 1: %0d and %0d lane items, %0d records expected", lane_items[0].size(), lane_items[1].size(),
             records_waiting());
    fork
      begin
        repeat (3000) @(posedge clk);
        stall_chg <= 1'b1;
        $display("phase 1: changed-cell port stalled at cycle %0d", cycle);
        repeat (4000) @(posedge clk);
        stall_chg <= 1'b0;
        $display("phase 1: changed-cell port released at cycle %0d", cycle);
      end
    join_none
    wait_drained("phase 1");
    check_grid("phase 1");
    check_records("phase 1");

    // counters of the slice station
    ring_read(10'h008, 16'(updates_sent), "UPDATES_IN");
    ring_read(10'h009, 16'(records_seen), "RECORDS_OUT");

    // stage a new configuration and clear through the ring
    ring_write(10'h001, 16'h0005);
    ogu_ref_pkg::staged_hit_inc[SLICE] = 8'sd5;
    ring_write(10'h003, 16'h0003);
    ogu_ref_pkg::staged_threshold[SLICE] = 8'sd3;
    busy_rises = 0;
    ring_write(10'h004, 16'h0001);
    while (busy_rises == 0 || slice_busy) begin
      @(posedge clk);
    end
    $display("phase 2: clear ran from cycle %0d, slice open again at cycle %0d", busy_rise_cycle, cycle);
    model_clear();
    seq_expected = '0;
    check_grid("phase 2");

    // traffic under the new configuration, stalled first and then at full rate
    // Open with a scan of first hits on scattered cells, each of which crosses
    // the lowered threshold, so the stalled list fills.
    valid_percent = 100;
    pool_percent = 0;
    make_scan(200, 200, 100);
    pool_percent = 60;
    make_scans(10);
    $display("phase 3: %0d and %0d lane items, %0d records expected", lane_items[0].size(), lane_items[1].size(),
             records_waiting());
    stall_chg <= 1'b1;
    repeat (3000) @(posedge clk);
    stall_chg <= 1'b0;
    ready_percent = 100;
    $display("phase 3: changed-cell port released at cycle %0d", cycle);
    wait_drained("phase 3");
    check_grid("phase 3");
    check_records("phase 3");
    if (send_run_peak < 128) begin
      fail($sformatf("longest run of records on consecutive cycles is %0d, expected a full list of 128", send_run_peak));
    end
    finish_test();
  end

endmodule
