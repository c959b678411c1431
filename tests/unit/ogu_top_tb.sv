// Top unit bench

`timescale 1ns / 1ps

module ogu_top_tb;
  import ogu_pkg::*;

  parameter int NUM_WALKERS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS;
  localparam int WORKLOAD_RAYS = 720;
  localparam int WORKLOAD_UPDATES = 39624;
  localparam real WALKER_RATE_LIMIT = 0.75;
  localparam int STALL_BUSY_FIRST = 24;
  localparam int STALL_BUSY_LAST = 31;

  // Both resets are held for the core's minimum, which covers the ring's.
  localparam int CORE_RESET_CYCLES = 48;

  // clocks and ports
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ray_valid = 1'b0;
  logic                   ray_ready;
  logic [71:0]            ray_data = '0;
  logic                   chg_valid;
  logic                   chg_ready = 1'b1;
  logic [31:0]            chg_data;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  ogu_top #(
    .NUM_WALKERS(NUM_WALKERS)
  ) dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .chg_valid(chg_valid),
    .chg_ready(chg_ready),
    .chg_data(chg_data),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int  errors = 0;
  longint cycle = 0;
  int  chg_percent = 100;

  // expected walks per walker
  // The arrays are sized for eight walkers, because Verilator indexes an array of queues of six or seven entries
  // wrongly.
  typedef ogu_ref_pkg::cell_update_t cell_list_t[$];
  cell_list_t walkable[$];
  cell_list_t walking[8];
  bit         walker_known[8];

  // event totals
  longint emitted_total = 0;
  longint filtered_total = 0;
  longint accepted_total = 0;
  longint dropped_total = 0;
  longint closed_total = 0;
  longint reuse_total = 0;

  // rate measurement
  longint first_take = -1;
  longint first_cell = -1;
  longint first_valid = -1;
  longint first_update = -1;
  longint last_cell = -1;
  longint close_seen = -1;

  // filter trials, by cycle
  typedef struct {
    longint     cycle;
    logic [6:0] x;
    logic [6:0] y;
    logic       hit;
  } walked_t;
  bit         trial_on = 1'b0;
  int         trial_loads = 0;
  int         trial_walker [2];
  walked_t    trial_walked [2][$];
  logic [3:0] trial_busy [longint];
  int         trial_copies [int];
  int         shift_clears [4];
  int         stalled_clears = 0;

  // records seen on the chg port, per cell
  ogu_ref_pkg::record_t seen [ogu_ref_pkg::NUM_CELLS][$];
  logic [2:0] seq_next [4];

  function automatic void ogu_top_error(string text);
    $display("ERROR %0d: %s", cycle, text);
    errors++;
  endfunction

  function automatic logic [71:0] ogu_top_ray(int x0, int y0, int x1, int y1, bit max_range, bit last,
                                             logic [5:0] scan);
    return {scan, last, max_range, 16'(y1), 16'(x1), 16'(y0), 16'(x0)};
  endfunction

  int reset_edges = 0;

  // Monitor every edge
  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n ? 0 : reset_edges + 1;
    // Allow the first edge that samples rst_n low: the synchronized reset falls after it.
    if (reset_edges > 1 && ray_ready) ogu_top_error("ray_ready high in reset");
    if (!rst_n && chg_valid) ogu_top_error("chg_valid high in reset");
    if (ray_ready && (|dut.slice_busy)) ogu_top_error("ray_ready high while a slice is busy");

    // port handshakes go to the reference
    if (rst_n && ray_valid && ray_ready) begin
      int count;
      count = ogu_top_apply(ray_data);
      if (first_take < 0) first_take = cycle;
    end

    // walker loads and cells against the exact walk
    if (rst_n) begin
      for (int w = 0; w < NUM_WALKERS; w++) begin
        if (dut.cell_valid[w] && dut.advance) begin
          ogu_ref_pkg::cell_update_t expect_cell;
          if (!walker_known[w] || walking[w].size() == 0) begin
            ogu_top_error($sformatf("walker %0d emits a cell with no ray", w));
          end else begin
            expect_cell = walking[w].pop_front();
            if (dut.cell_x[7*w +: 7] != 7'(expect_cell.x) || dut.cell_y[7*w +: 7] != 7'(expect_cell.y) ||
                dut.cell_hit[w] != (expect_cell.op == ogu_ref_pkg::OP_HIT)) begin
              ogu_top_error($sformatf("walker %0d cell (%0d,%0d,%0d) expected (%0d,%0d,%0d)", w,
                                      dut.cell_x[7*w +: 7], dut.cell_y[7*w +: 7], dut.cell_hit[w],
                                      expect_cell.x, expect_cell.y, expect_cell.op));
            end
          end
          if (first_cell < 0) first_cell = cycle;
          last_cell = cycle;
        end
        if (dut.walker_load[w]) begin
          if (walker_known[w] && walking[w].size() != 0) begin
            ogu_top_error($sformatf("walker %0d loaded with %0d cells left", w, walking[w].size()));
          end
          if (walkable.size() == 0) begin
            ogu_top_error($sformatf("walker %0d loaded with no ray", w));
          end else begin
            walking[w] = walkable.pop_front();
            walker_known[w] = 1'b1;
          end
        end
      end
      emitted_total += dut.updates_emitted;
      filtered_total += dut.updates_filtered;
      accepted_total += dut.ray_accepted;
      dropped_total += dut.ray_dropped;
      closed_total += dut.scan_closed;
      reuse_total += dut.scan_reuse;
      if (trial_on) ogu_top_trial_sample();
      if (first_valid < 0 && (|dut.cell_valid)) first_valid = cycle;
      if (first_update < 0 && (|dut.upd_valid)) first_update = cycle;
      if (close_seen < 0) begin
        for (int k = 0; k < 8; k++) begin
          if (dut.upd_valid[k] && dut.upd_data[UPD_BITS*k+UPD_BITS-2 +: 2] == OP_CLOSE) close_seen = cycle;
        end
      end
    end

    // changed records
    if (rst_n && chg_valid && chg_ready) begin
      ogu_top_take_record(chg_data);
    end
  end

  always @(negedge clk) begin
    chg_ready = $urandom_range(99) < chg_percent;
  end

  function automatic int ogu_top_apply(logic [71:0] data);
    int count;
    ogu_ref_pkg::cell_update_t cells[$];
    count = ogu_ref_pkg::apply_ray(data);
    if (count > 0) begin
      ogu_ref_pkg::walk(ogu_ref_pkg::ray_t'(data), cells);
      walkable.push_back(cells);
    end
    return count;
  endfunction

  function automatic void ogu_top_take_record(logic [31:0] data);
    ogu_ref_pkg::record_t record;
    int slice;
    record.x = data[6:0];
    record.y = data[13:7];
    record.level = data[21:14];
    record.occupied = data[22];
    record.stamp = data[28:23];
    slice = int'(hash_slice(record.x, record.y));
    if (data[31:29] != seq_next[slice]) begin
      ogu_top_error($sformatf("slice %0d seq %0d expected %0d", slice, data[31:29], seq_next[slice]));
    end
    seq_next[slice] = data[31:29] + 3'd1;
    seen[int'(record.y) * 128 + int'(record.x)].push_back(record);
  endfunction

  // Send one ray, waiting for ready
  // Inputs change at the falling edge only, so the bench never races a rising edge.
  task automatic ogu_top_send(logic [71:0] data);
    @(negedge clk);
    ray_valid = 1'b1;
    ray_data = data;
    while (!ray_ready) @(negedge clk);
    @(posedge clk);
  endtask

  task automatic ogu_top_idle(int cycles);
    @(negedge clk);
    ray_valid = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ogu_top_reset();
    @(negedge clk);
    ray_valid = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    ogu_ref_pkg::reset_core();
    ogu_ref_pkg::reset_ring();
    for (int i = 0; i < ogu_ref_pkg::NUM_CELLS; i++) seen[i].delete();
    for (int k = 0; k < 4; k++) seq_next[k] = '0;
    walkable.delete();
    for (int w = 0; w < NUM_WALKERS; w++) begin
      walking[w].delete();
      walker_known[w] = 1'b0;
    end
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!ray_ready) @(negedge clk);
  endtask

  // Wait until walkers, spine and slices are empty and records are out
  task automatic ogu_top_drain();
    int quiet;
    quiet = 0;
    @(negedge clk);
    ray_valid = 1'b0;
    while (quiet < 40) begin
      @(negedge clk);
      if ((|dut.cell_valid) || !dut.spine_empty || dut.u_ray_in.dispatch_valid || dut.u_ray_in.main_valid ||
          dut.u_ray_in.close_pending || chg_valid || dut.u_slice0.records.size() != 0 ||
          dut.u_slice1.records.size() != 0 || dut.u_slice2.records.size() != 0 ||
          dut.u_slice3.records.size() != 0 || dut.u_slice0.queued != 0 || dut.u_slice1.queued != 0 ||
          dut.u_slice2.queued != 0 || dut.u_slice3.queued != 0)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  function automatic logic [15:0] ogu_top_dut_word(int x, int y);
    int key;
    key = y * 128 + x;
    case (hash_slice(7'(x), 7'(y)))
      2'd0: return dut.u_slice0.grid[key];
      2'd1: return dut.u_slice1.grid[key];
      2'd2: return dut.u_slice2.grid[key];
      default: return dut.u_slice3.grid[key];
    endcase
  endfunction

  function automatic bit ogu_top_same_records(ogu_ref_pkg::record_t a[$], ogu_ref_pkg::record_t b[$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) begin
      if (a[i] != b[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Compare grid words, records and event totals with the reference
  task automatic ogu_top_check(string name);
    int mismatches;
    int records;
    mismatches = 0;
    records = 0;
    for (int y = 0; y < 128; y++) begin
      for (int x = 0; x < 128; x++) begin
        int index;
        index = y * 128 + x;
        if (ogu_top_dut_word(x, y) != ogu_ref_pkg::word_at(x, y)) begin
          if (mismatches < 5) begin
            ogu_top_error($sformatf("%s: grid word (%0d,%0d) is %h, expected %h", name, x, y, ogu_top_dut_word(x, y),
                                    ogu_ref_pkg::word_at(x, y)));
          end
          mismatches++;
        end
        if (!ogu_top_same_records(seen[index], ogu_ref_pkg::expected[index])) begin
          if (mismatches < 5) begin
            ogu_top_error($sformatf("%s records of (%0d,%0d): %0d seen, %0d expected", name, x, y, seen[index].size(),
                                    ogu_ref_pkg::expected[index].size()));
          end
          mismatches++;
        end
        records += seen[index].size();
      end
    end
    if (mismatches != 0) ogu_top_error($sformatf("%s: %0d mismatches", name, mismatches));
    if (emitted_total != ogu_ref_pkg::updates_emitted || accepted_total != ogu_ref_pkg::rays_taken ||
        dropped_total != ogu_ref_pkg::rays_dropped || closed_total != ogu_ref_pkg::scans_closed) begin
      ogu_top_error($sformatf("%s: updates %0d/%0d rays %0d/%0d dropped %0d/%0d closes %0d/%0d", name,
                              emitted_total, ogu_ref_pkg::updates_emitted, accepted_total, ogu_ref_pkg::rays_taken,
                              dropped_total, ogu_ref_pkg::rays_dropped, closed_total, ogu_ref_pkg::scans_closed));
    end
    $display("%s: %0d updates, %0d filtered, %0d rays, %0d dropped, %0d closes, %0d records so far, errors %0d",
             name, ogu_ref_pkg::updates_emitted, filtered_total, ogu_ref_pkg::rays_taken, ogu_ref_pkg::rays_dropped,
             ogu_ref_pkg::scans_closed, records, errors);
  endtask

  task automatic ogu_top_clear_totals();
    emitted_total = ogu_ref_pkg::updates_emitted;
    filtered_total = 0;
    accepted_total = ogu_ref_pkg::rays_taken;
    dropped_total = ogu_ref_pkg::rays_dropped;
    closed_total = ogu_ref_pkg::scans_closed;
    reuse_total = 0;
  endtask

  function automatic void ogu_top_stall(int percent);
    dut.u_slice0.stall_percent = percent;
    dut.u_slice1.stall_percent = percent;
    dut.u_slice2.stall_percent = percent;
    dut.u_slice3.stall_percent = percent;
  endfunction

  function automatic int ogu_top_coordinate();
    case ($urandom_range(9))
      0: return $urandom_range(65535) - 32768;
      1: return $urandom_range(20) - 10;
      2: return 117 + $urandom_range(20);
      default: return $urandom_range(127);
    endcase
  endfunction

  // Record one cycle of a filter trial, up to the close that ends its scan
  function automatic void ogu_top_trial_sample();
    trial_busy[cycle] = dut.slice_busy;
    for (int w = 0; w < NUM_WALKERS; w++) begin
      if (dut.walker_load[w]) begin
        if (trial_loads < 2) trial_walker[trial_loads] = w;
        trial_loads++;
      end
      if (dut.cell_valid[w] && dut.advance) begin
        walked_t step;
        step.cycle = cycle;
        step.x = dut.cell_x[7*w +: 7];
        step.y = dut.cell_y[7*w +: 7];
        step.hit = dut.cell_hit[w];
        if (trial_loads > 0 && w == trial_walker[0]) trial_walked[0].push_back(step);
        else if (trial_loads > 1 && w == trial_walker[1]) trial_walked[1].push_back(step);
        else ogu_top_error($sformatf("walker %0d walks during a filter trial", w));
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (dut.upd_valid[k] && dut.upd_ready[k] && dut.upd_data[UPD_BITS*k+UPD_BITS-2 +: 2] != OP_CLOSE) begin
        logic [6:0] x;
        logic [6:0] y;
        y = dut.upd_data[UPD_BITS*k+5 +: 7];
        x = {dut.upd_data[UPD_BITS*k +: 5], 1'(k / 4) ^ y[0], 1'((k / 2) % 2)};
        trial_copies[int'(y) * 128 + int'(x)]++;
      end
    end
    if (dut.close_issue) trial_on = 1'b0;
  endfunction

  function automatic bit ogu_top_was_busy(longint at, logic [1:0] slice);
    return trial_busy.exists(at) && trial_busy[at][slice];
  endfunction

  // Run one filter trial with slice_busy of one slice raised for a few cycles
  // The leading ray walks a row from x = 20 and the following ray from x = 19, one cycle later, so every cell of the
  // follower is the leader's cell of two cycles before. Two rays of the next scan wait at the port behind them, which
  // holds ray_ready low while the slice is busy. With a stall delay, every slice also holds its lanes closed for a
  // while, so the walkers stop once the spine has filled.
  task automatic ogu_top_filter_trial(int slice, int delay, int busy_cycles, int stall_delay, logic [5:0] scan);
    string      name;
    longint     filtered_start;
    int         expect_copies [int];
    int         expect_dropped;
    int         forwarded;
    int         clears;
    int         late;
    int         mismatches;

    name = stall_delay < 0 ? $sformatf("filter trial slice %0d delay %0d", slice, delay) :
                             $sformatf("filter trial slice %0d delay %0d stall %0d", slice, delay, stall_delay);
    trial_loads = 0;
    trial_walked[0].delete();
    trial_walked[1].delete();
    trial_busy.delete();
    trial_copies.delete();
    filtered_start = filtered_total;
    trial_on = 1'b1;

    // send both rays and raise slice_busy a set number of cycles after the first is taken
    ogu_top_send(ogu_top_ray(20, 40, 60, 40, 1, 0, scan));
    fork
      begin
        ogu_top_send(ogu_top_ray(19, 40, 60, 40, 1, 0, scan));
        ogu_top_send(ogu_top_ray(5, 120, 5, 120, 0, 0, scan + 6'd1));
        ogu_top_send(ogu_top_ray(6, 121, 6, 121, 0, 1, scan + 6'd1));
        ogu_top_idle(0);
      end
      begin
        repeat (delay) @(negedge clk);
        case (slice)
          0: dut.u_slice0.busy_hold = busy_cycles;
          1: dut.u_slice1.busy_hold = busy_cycles;
          2: dut.u_slice2.busy_hold = busy_cycles;
          default: dut.u_slice3.busy_hold = busy_cycles;
        endcase
      end
      begin
        if (stall_delay >= 0) begin
          repeat (stall_delay) @(negedge clk);
          ogu_top_stall(100);
          repeat (60) @(negedge clk);
          ogu_top_stall(0);
        end
      end
    join
    ogu_top_drain();
    if (trial_on) ogu_top_error($sformatf("%s: no close ended the scan", name));
    trial_on = 1'b0;

    if (trial_loads < 2 || trial_walker[1] != (trial_walker[0] + 1) % NUM_WALKERS) begin
      ogu_top_error($sformatf("%s: the rays went to walkers %0d and %0d", name, trial_walker[0], trial_walker[1]));
      return;
    end

    // Every cell of the leader is sent, because its previous walker holds nothing since the last close.
    foreach (trial_walked[0][i]) expect_copies[int'(trial_walked[0][i].y) * 128 + int'(trial_walked[0][i].x)]++;

    // A follower cell is dropped when it matches one of the leader's last two cells and that cell's slice was not
    // busy from the cycle the leader sent it up to the cycle before the compare.
    expect_dropped = 0;
    forwarded = 0;
    clears = 0;
    late = 0;
    foreach (trial_walked[1][j]) begin
      walked_t candidate;
      int      older;
      bit      dropped;
      candidate = trial_walked[1][j];
      older = 0;
      while (older < trial_walked[0].size() && trial_walked[0][older].cycle < candidate.cycle) older++;
      dropped = 1'b0;
      for (int k = (older >= 2 ? older - 2 : 0); k < older; k++) begin
        walked_t    entry;
        logic [1:0] entry_slice;
        bit         cleared;
        entry = trial_walked[0][k];
        entry_slice = hash_slice(entry.x, entry.y);
        if (entry.x == candidate.x && entry.y == candidate.y && (entry.hit || !candidate.hit)) begin
          cleared = 1'b0;
          for (longint at = entry.cycle; at < candidate.cycle; at++) begin
            if (ogu_top_was_busy(at, entry_slice)) cleared = 1'b1;
          end
          if (!cleared) begin
            dropped = 1'b1;
          end else if (!ogu_top_was_busy(entry.cycle, entry_slice) && ogu_top_was_busy(entry.cycle + 1, entry_slice) &&
                       k + 1 < trial_walked[0].size() && trial_walked[0][k+1].cycle == entry.cycle + 1) begin
            // the slice turned busy in the cycle that moved the entry to the second place
            if (candidate.cycle == entry.cycle + 2) clears++;
            else if (!ogu_top_was_busy(candidate.cycle - 1, entry_slice)) late++;
          end
        end
      end
      if (dropped) begin
        expect_dropped++;
      end else begin
        expect_copies[int'(candidate.y) * 128 + int'(candidate.x)]++;
        forwarded++;
      end
    end
    shift_clears[slice] += clears;
    stalled_clears += late;

    // compare the copies that reached the slices, cell by cell, and the filtered count
    mismatches = 0;
    foreach (expect_copies[key]) begin
      if (!trial_copies.exists(key)) trial_copies[key] = 0;
    end
    foreach (trial_copies[key]) begin
      int expected;
      expected = expect_copies.exists(key) ? expect_copies[key] : 0;
      if (trial_copies[key] != expected) begin
        if (mismatches < 4) begin
          ogu_top_error($sformatf("%s: cell (%0d,%0d) of slice %0d reached the slices %0d times, expected %0d", name,
                                  key % 128, key / 128, hash_slice(7'(key % 128), 7'(key / 128)), trial_copies[key],
                                  expected));
        end
        mismatches++;
      end
    end
    if (filtered_total - filtered_start != expect_dropped) begin
      ogu_top_error($sformatf("%s: %0d updates filtered, expected %0d", name, filtered_total - filtered_start,
                              expect_dropped));
    end
    $display("%s: walkers %0d and %0d, follower sends %0d of %0d cells, %0d cleared in a shift, %0d after a stall",
             name, trial_walker[0], trial_walker[1], forwarded, trial_walked[1].size(), clears, late);
  endtask

  // Test sequence
  initial begin
    int slice_errors;
    logic [5:0] scan;
    real walker_rate;

    $display("reset");
    ogu_top_reset();
    if (errors == 0) $display("ray_ready rose after reset at cycle %0d", cycle);

    // directed rays: every octant, zero length, far ends, origin outside, reuse, implicit close
    $display("directed rays");
    ogu_top_clear_totals();
    ogu_top_send(ogu_top_ray(64, 64, 64, 64, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(10, 10, 10, 10, 1, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 100, 80, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 80, 100, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 30, 90, 1, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 20, 50, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 50, 10, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 90, 5, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 127, 0, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(0, 0, 32767, 32767, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(127, 127, -32768, -32768, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(5, 120, -32768, 32767, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(0, 64, 200, 63, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 64, 127, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 64, 128, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 65, 32767, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, -32768, 63, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(127, 0, 32767, -32768, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(0, 127, -32767, 32766, 1, 0, 6'd3));
    ogu_top_send(ogu_top_ray(1, 126, -32768, 32767, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(-1, 64, 30, 30, 0, 1, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 70, 70, 0, 0, 6'd3));
    ogu_top_send(ogu_top_ray(64, 64, 70, 70, 0, 1, 6'd4));
    ogu_top_send(ogu_top_ray(64, 64, 71, 71, 0, 0, 6'd5));
    ogu_top_send(ogu_top_ray(64, 64, 72, 60, 0, 0, 6'd6));
    ogu_top_send(ogu_top_ray(64, 64, 72, 60, 0, 1, 6'd6));
    ogu_top_drain();
    ogu_top_check("directed");
    if (reuse_total != 1) ogu_top_error($sformatf("%0d reuse drops, expected 1", reuse_total));

    // random rays with back-pressure on both sides
    $display("random rays with back-pressure");
    ogu_top_stall(30);
    chg_percent = 40;
    scan = 6'd10;
    for (int i = 0; i < 600; i++) begin
      int x0, y0, x1, y1;
      if ($urandom_range(99) < 6) scan = scan + 6'(1 + $urandom_range(2));
      x0 = ($urandom_range(19) == 0) ? ogu_top_coordinate() : $urandom_range(127);
      y0 = $urandom_range(127);
      x1 = ogu_top_coordinate();
      y1 = ogu_top_coordinate();
      if ($urandom_range(9) == 0) begin
        x1 = x0 + $urandom_range(4) - 2;
        y1 = y0 + $urandom_range(4) - 2;
      end
      if ($urandom_range(3) == 0) begin
        x0 = 60 + $urandom_range(8);
        y0 = 60 + $urandom_range(8);
      end
      ogu_top_send(ogu_top_ray(x0, y0, x1, y1, $urandom_range(4) == 0, $urandom_range(40) == 0, scan));
      if ($urandom_range(5) == 0) ogu_top_idle($urandom_range(6));
    end
    ogu_top_send(ogu_top_ray(64, 64, 64, 64, 0, 1, scan));
    ogu_top_drain();
    ogu_top_check("random");
    ogu_top_stall(0);

    // repeated fans that cross the threshold, so records meet back-pressure at the merge
    $display("repeated scans with threshold crossings");
    ogu_top_clear_totals();
    chg_percent = 30;
    for (int pass = 0; pass < 8; pass++) begin
      scan = scan + 6'd1;
      for (int k = 0; k < 96; k++) begin
        real angle;
        int r, x1, y1;
        angle = 2.0 * 3.14159265358979323846 * ((pass % 2) ? 95 - k : k) / 96;
        r = 12 + (k * 7) % 25;
        x1 = 64 + int'($floor(r * $cos(angle) + 0.5));
        y1 = 64 + int'($floor(r * $sin(angle) + 0.5));
        ogu_top_send(ogu_top_ray(64, 64, x1, y1, (k % 3) == 0, k == 95, scan));
      end
    end
    ogu_top_drain();
    ogu_top_check("repeated");
    chg_percent = 100;

    // Raise slice_busy of each slice in four consecutive cycles against a pair of rays on one row, so that in one of
    // them the slice turns busy just as the leader moves a cell of that slice to the second place of its history.
    $display("duplicate filter cleared by slice_busy");
    ogu_top_clear_totals();
    for (int slice = 0; slice < 4; slice++) begin
      for (int delay = 6; delay < 10; delay++) begin
        scan = scan + 6'd2;
        ogu_top_filter_trial(slice, delay, 3, -1, scan);
      end
    end

    // Pulse slice_busy for one cycle around the cycle when the walkers stop behind closed lanes, so that the cleared
    // entry is looked up only after the stall, many cycles after the slice was busy.
    for (int slice = 0; slice < 4; slice++) begin
      for (int delay = STALL_BUSY_FIRST; delay <= STALL_BUSY_LAST; delay++) begin
        scan = scan + 6'd2;
        ogu_top_filter_trial(slice, delay, 1, 6, scan);
      end
    end
    ogu_top_check("filter");
    for (int slice = 0; slice < 4; slice++) begin
      if (shift_clears[slice] == 0) begin
        ogu_top_error($sformatf("no trial cleared a cell of slice %0d as it moved in the history", slice));
      end
    end
    if (stalled_clears == 0) ogu_top_error("no trial looked up a cleared cell after a stall");

    // centre scan workload from a fresh reset
    $display("scan workload");
    ogu_top_reset();
    ogu_top_clear_totals();
    first_take = -1;
    first_cell = -1;
    first_valid = -1;
    first_update = -1;
    last_cell = -1;
    close_seen = -1;
    for (int k = 0; k < WORKLOAD_RAYS; k++) begin
      real angle;
      int x1, y1;
      angle = 2.0 * 3.14159265358979323846 * k / WORKLOAD_RAYS;
      x1 = 64 + int'($floor(60.0 * $cos(angle) + 0.5));
      y1 = 64 + int'($floor(60.0 * $sin(angle) + 0.5));
      ogu_top_send(ogu_top_ray(64, 64, x1, y1, (k % 7) == 0, k == WORKLOAD_RAYS - 1, 6'd1));
    end
    ogu_top_drain();
    ogu_top_check("workload");
    if (emitted_total != WORKLOAD_UPDATES) ogu_top_error($sformatf("workload has %0d updates", emitted_total));
    $display("walker_rate %0.3f (first cell to last cell, %0d cycles)",
             real'(emitted_total) / (NUM_WALKERS * (last_cell - first_cell + 1)), last_cell - first_cell + 1);
    walker_rate = real'(emitted_total) / (NUM_WALKERS * (close_seen - 1 - first_take));
    $display("walker_rate %0.3f (port view: first ray taken to close marker at a slice, %0d cycles)", walker_rate,
             close_seen - 1 - first_take);
    if (walker_rate < WALKER_RATE_LIMIT) begin
      ogu_top_error($sformatf("walker rate %0.3f is under the limit of %0.2f", walker_rate, WALKER_RATE_LIMIT));
    end
    $display("K = %0d: first cell in a walker register %0d edges after the first ray was taken",
             first_valid - 1 - first_take, first_valid - 1 - first_take);

    $display("first update at the slice ports %0d edges after it entered the walker register",
             first_update - first_valid);
    if (first_update - first_valid != 3) ogu_top_error("walker to slice port latency is not 3 edges");
    if (first_valid - 1 - first_take != 2) ogu_top_error("ray port to walker register latency is not 2 edges");

    slice_errors = dut.u_slice0.errors + dut.u_slice1.errors + dut.u_slice2.errors + dut.u_slice3.errors;
    if (slice_errors != 0) ogu_top_error($sformatf("%0d errors in the slices", slice_errors));
    if (errors == 0) $display("PASS ogu_top_tb");
    else $display("FAIL ogu_top_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL ogu_top_tb (timeout)");
    $finish;
  end

endmodule
