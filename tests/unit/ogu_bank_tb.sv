// Bank unit bench

module ogu_bank_tb;
  import ogu_pkg::*;

  localparam int WORDS = BANK_ROWS * ROW_WORDS;

  // clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        clear_start = 1'b0;
  logic        clear_busy;
  logic [7:0]  hit_inc = HIT_INC_DEFAULT;
  logic [7:0]  free_inc = FREE_INC_DEFAULT;
  logic [7:0]  threshold = THRESHOLD_DEFAULT;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [1:0]  req_op = OP_FREE;
  logic [5:0]  req_stamp = '0;
  logic [6:0]  req_row = '0;
  logic [1:0]  req_word = '0;
  logic        idle;
  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [23:0] rec_data;
  logic        ram_ren;
  logic [6:0]  ram_raddr;
  logic        ram_wen;
  logic [6:0]  ram_waddr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_wmask;
  logic [63:0] ram_rdata;

  always #5 clk = ~clk;

  ogu_bank u_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .hit_inc     (hit_inc),
    .free_inc    (free_inc),
    .threshold   (threshold),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_op      (req_op),
    .req_stamp   (req_stamp),
    .req_row     (req_row),
    .req_word    (req_word),
    .idle        (idle),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .ram_ren     (ram_ren),
    .ram_raddr   (ram_raddr),
    .ram_wen     (ram_wen),
    .ram_waddr   (ram_waddr),
    .ram_wdata   (ram_wdata),
    .ram_wmask   (ram_wmask),
    .ram_rdata   (ram_rdata)
  );

  ogu_grid_ram u_grid_ram (
    .clk        (clk),
    .bist_sel   (1'b0),
    .ren        (ram_ren),
    .raddr      (ram_raddr),
    .wen        (ram_wen),
    .waddr      (ram_waddr),
    .wdata      (ram_wdata),
    .wmask      (ram_wmask),
    .rdata      (ram_rdata),
    .bist_ren   (1'b0),
    .bist_raddr (7'd0),
    .bist_wen   (1'b0),
    .bist_waddr (7'd0),
    .bist_wdata (64'd0),
    .bist_wmask (64'd0)
  );

  // reference grid and expected records
  logic [15:0] ref_word [WORDS];
  localparam int PENDING = 8;

  logic [23:0] expected [WORDS * PENDING];
  int          expected_head [WORDS];
  int          expected_count [WORDS];
  int          errors = 0;
  int          cycle = 0;
  int          records_expected = 0;
  int          records_seen = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [7:0] saturate_add(logic [7:0] a, logic [7:0] b);
    int sum;
    sum = int'($signed(a)) + int'($signed(b));
    if (sum > 127) sum = 127;
    if (sum < -128) sum = -128;
    return 8'(sum);
  endfunction

  function automatic logic occupied(logic [7:0] level);
    return $signed(level) > $signed(threshold);
  endfunction

  function automatic logic [7:0] ref_retire(int index, logic [7:0] level, logic [5:0] stamp, logic [1:0] state);
    logic [7:0] next;
    next = saturate_add(level, (state == ST_HIT) ? hit_inc : free_inc);
    if (occupied(level) != occupied(next)) begin
      if (expected_count[index] == PENDING) begin
        fail("bench record store full");
      end else begin
        expected[index * PENDING + (expected_head[index] + expected_count[index]) % PENDING] = {stamp, occupied(next), next, 7'(index >> 2), 2'(index)};
        expected_count[index]++;
      end
      records_expected++;
    end
    return next;
  endfunction

  function automatic void ref_update(logic [1:0] op, logic [5:0] stamp, int index);
    logic [7:0] level;
    logic [5:0] word_stamp;
    logic [1:0] state;
    {level, word_stamp, state} = ref_word[index];
    if (state != ST_NONE && word_stamp == stamp) begin
      if (op == OP_HIT && state == ST_FREE) ref_word[index] = {level, stamp, ST_HIT};
    end else begin
      if (state != ST_NONE) level = ref_retire(index, level, word_stamp, state);
      ref_word[index] = {level, stamp, op};
    end
  endfunction

  function automatic void ref_close(logic [5:0] stamp);
    logic [7:0] level;
    logic [5:0] word_stamp;
    logic [1:0] state;
    for (int i = 0; i < WORDS; i++) begin
      {level, word_stamp, state} = ref_word[i];
      if (state != ST_NONE && word_stamp == stamp) ref_word[i] = {ref_retire(i, level, word_stamp, state), word_stamp, ST_NONE};
    end
  endfunction

  function automatic void ref_reset();
    for (int i = 0; i < WORDS; i++) begin
      ref_word[i] = '0;
      records_expected -= expected_count[i];
      expected_head[i] = 0;
      expected_count[i] = 0;
    end
  endfunction

  // pin monitor, handshakes and record checks
  logic        read_seen [3];
  logic [6:0]  read_row_seen [3];
  int          last_read_cycle [BANK_ROWS];
  int          last_write_cycle [BANK_ROWS];
  int          last_accept_cycle = 0;
  int          accepted = 0;
  int          clear_writes = 0;
  int          clear_busy_cycles = 0;
  logic        hold_valid = 1'b0;
  logic [23:0] hold_data;
  int          run_updates = 0;
  int          max_run = 0;
  int          forward_write_count = 0;
  int          forward_written_count = 0;
  int          forced_count = 0;
  int          sweep_ops = 0;
  int          merge_count = 0;
  int          retire_count = 0;
  int          full_stalls = 0;
  int          closes_accepted = 0;
  int          sweeps_started = 0;
  logic [5:0]  current_scan = 6'd0;
  logic        scan_open = 1'b0;

  always @(posedge clk) begin
    cycle++;

    // check pipeline timing at the macro pins
    if (ram_wen === 1'b1) begin
      if (ram_wmask == '1) begin
        if (!clear_busy || ram_wdata != '0) fail("full-mask write outside clear");
        if (ram_waddr != 7'(clear_writes)) fail($sformatf("clear wrote row %0d, expected %0d", ram_waddr, clear_writes));
        clear_writes++;
      end else begin
        if (!(ram_wmask == 64'hffff || ram_wmask == 64'hffff0000 || ram_wmask == 64'hffff00000000 || ram_wmask == 64'hffff000000000000)) fail($sformatf("bad write mask %h", ram_wmask));
        if (!read_seen[1] || read_row_seen[1] != ram_waddr) fail($sformatf("write of row %0d without a read two edges before", ram_waddr));
        if (((ram_wdata ^ u_grid_ram.u_macro.memory[ram_waddr]) & ram_wmask) == '0) fail($sformatf("write of row %0d changes nothing", ram_waddr));
        last_write_cycle[ram_waddr] = cycle;
      end
    end
    if (ram_ren === 1'b1) begin
      if (clear_busy) fail("read during clear");
      last_read_cycle[ram_raddr] = cycle;
    end
    if (ram_ren === 1'bx || ram_wen === 1'bx) begin
      if (rst_n) fail("unknown macro enable");
    end
    read_seen[2] = read_seen[1];
    read_row_seen[2] = read_row_seen[1];
    read_seen[1] = read_seen[0];
    read_row_seen[1] = read_row_seen[0];
    read_seen[0] = ram_ren === 1'b1;
    read_row_seen[0] = ram_raddr;
    if (clear_busy) clear_busy_cycles++;

    // apply accepted requests to the reference
    if (!enable && req_ready) fail("ready while disabled");
    if (rst_n && req_valid && req_ready) begin
      accepted++;
      last_accept_cycle = cycle;
      if (req_op == OP_CLOSE) closes_accepted++;
      if (req_op == OP_CLOSE) ref_close(req_stamp);
      else ref_update(req_op, req_stamp, {req_row, req_word});
    end

    // match records per cell
    if (rst_n && hold_valid) begin
      if (!rec_valid || rec_data != hold_data) fail("record changed under back-pressure");
    end
    hold_valid = rst_n && rec_valid && !rec_ready && !clear_start;
    hold_data = rec_data;
    if (rst_n && rec_valid && rec_ready) begin
      int index;
      index = int'(rec_data[8:0]);
      records_seen++;
      if (expected_count[index] == 0) begin
        fail($sformatf("unexpected record %h", rec_data));
      end else begin
        if (expected[index * PENDING + expected_head[index]] != rec_data) begin
          fail($sformatf("record %h, expected %h", rec_data, expected[index * PENDING + expected_head[index]]));
        end
        expected_head[index] = (expected_head[index] + 1) % PENDING;
        expected_count[index]--;
      end
    end

    // watch internal events for coverage
    if (rst_n) begin
      if (u_bank.update_valid && u_bank.forward_write) forward_write_count++;
      if (u_bank.update_valid && u_bank.forward_written) forward_written_count++;
      if (u_bank.update_valid && u_bank.merge) merge_count++;
      if (u_bank.update_valid && u_bank.retire) retire_count++;
      if (u_bank.issue_sweep) sweep_ops++;
      if (u_bank.close_pop) sweeps_started++;
      if (u_bank.issue_sweep && u_bank.sweep_forced && u_bank.queue_update) forced_count++;
      if (!u_bank.slot_free && !u_bank.clear_busy && (u_bank.queue_update || req_valid)) full_stalls++;
      if (u_bank.record_count > 3'd5) fail("record buffer overflow");
      if (u_bank.issue_update && u_bank.sweep_active) run_updates++;
      else if (u_bank.issue_sweep || !u_bank.sweep_active) run_updates = 0;
      if (run_updates > max_run) max_run = run_updates;
      if (idle && (ram_ren || ram_wen || rec_valid)) fail("activity while idle");
    end
  end

  // request generator
  int req_percent = 100;
  int rec_percent = 100;
  int close_percent = 2;
  int hot_percent = 60;
  int chase_percent = 20;
  int hot_row = 0;
  int length_percent = 100;

  function automatic void new_request();
    int pick;
    if ($urandom_range(99) < close_percent && scan_open) begin
      req_op = OP_CLOSE;
      req_stamp = current_scan;
      req_row = 7'($urandom);
      req_word = 2'($urandom);
      scan_open = 1'b0;
      current_scan = current_scan + 6'(1 + $urandom_range(62));
      return;
    end
    req_op = ($urandom_range(2) == 0) ? OP_HIT : OP_FREE;
    req_stamp = current_scan;
    scan_open = 1'b1;
    pick = $urandom_range(99);
    if (pick < chase_percent && u_bank.sweep_active) begin
      req_row = 7'(int'(u_bank.sweep_index[8:2]) + $urandom_range(3));
    end else if (pick < chase_percent + hot_percent) begin
      req_row = 7'(hot_row + $urandom_range(1));
    end else begin
      req_row = 7'($urandom);
    end
    req_word = 2'($urandom);
  endfunction

  // drive requests and back-pressure between edges
  logic driving = 1'b0;

  always @(negedge clk) begin
    if (driving) begin
      if (!req_valid || req_ready) begin
        if ($urandom_range(99) < req_percent) begin
          new_request();
          req_valid = 1'b1;
        end else begin
          req_valid = 1'b0;
        end
      end
    end
    rec_ready = $urandom_range(99) < rec_percent;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic stop_requests();
    @(negedge clk);
    driving = 1'b0;
    while (req_valid && !req_ready) @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic send(logic [1:0] op, logic [5:0] stamp, int row, int word);
    @(negedge clk);
    req_op = op;
    req_stamp = stamp;
    req_row = 7'(row);
    req_word = 2'(word);
    req_valid = 1'b1;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic close_scan();
    if (scan_open) begin
      send(OP_CLOSE, current_scan, 0, 0);
      scan_open = 1'b0;
      current_scan = current_scan + 6'(1 + $urandom_range(62));
    end
  endtask

  task automatic drain(string phase);
    int limit;
    int saved;
    saved = rec_percent;
    limit = 0;
    close_scan();
    rec_percent = 100;
    while (!idle && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    rec_percent = saved;
    if (!idle) fail({phase, ": bank did not go idle"});
    compare_grid(phase);
  endtask

  task automatic compare_grid(string phase);
    int mismatches;
    int leftover;
    mismatches = 0;
    leftover = 0;
    for (int i = 0; i < WORDS; i++) begin
      logic [15:0] word;
      word = u_grid_ram.u_macro.memory[i >> 2][16 * (i % 4) +: 16];
      if (word !== ref_word[i]) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("%s: row %0d word %0d holds %h, expected %h", phase, i >> 2, i % 4, word, ref_word[i]));
      end
      leftover += expected_count[i];
    end
    if (mismatches > 0) fail($sformatf("%s: %0d words differ", phase, mismatches));
    if (leftover > 0) fail($sformatf("%s: %0d records missing", phase, leftover));
    if (sweeps_started != closes_accepted) fail($sformatf("%s: %0d sweeps for %0d closes", phase, sweeps_started, closes_accepted));
    $display("  %s: grid matches=%0d records=%0d/%0d", phase, mismatches == 0, records_seen, records_expected);
  endtask

  task automatic clear_bank(logic [7:0] hit, logic [7:0] free, logic [7:0] limit);
    int busy_before;
    int writes_before;
    @(negedge clk);
    enable = 1'b0;
    hit_inc = hit;
    free_inc = free;
    threshold = limit;
    clear_start = 1'b1;
    busy_before = clear_busy_cycles;
    writes_before = clear_writes;
    clear_writes = 0;
    @(negedge clk);
    clear_start = 1'b0;
    while (clear_busy) @(negedge clk);
    if (clear_busy_cycles - busy_before != 129) fail($sformatf("clear busy for %0d cycles", clear_busy_cycles - busy_before));
    if (clear_writes != 128) fail($sformatf("clear wrote %0d rows", clear_writes));
    ref_reset();
    scan_open = 1'b0;
    closes_accepted = 0;
    sweeps_started = 0;
    for (int row = 0; row < BANK_ROWS; row++) begin
      if (u_grid_ram.u_macro.memory[row] !== 64'd0) fail($sformatf("row %0d not cleared", row));
    end
    enable = 1'b1;
  endtask

  // check uncontended read and write-back edges
  task automatic latency_probe(int row, int word);
    int accept_cycle;
    while (!idle) @(posedge clk);
    @(negedge clk);
    req_op = OP_HIT;
    req_stamp = current_scan;
    req_row = 7'(row);
    req_word = 2'(word);
    req_valid = 1'b1;
    scan_open = 1'b1;
    @(posedge clk);
    #1;
    accept_cycle = cycle;
    @(negedge clk);
    req_valid = 1'b0;
    wait_cycles(5);
    if (last_read_cycle[row] != accept_cycle + 1) fail($sformatf("probe read at +%0d", last_read_cycle[row] - accept_cycle));
    if (last_write_cycle[row] != accept_cycle + 3) fail($sformatf("probe write at +%0d", last_write_cycle[row] - accept_cycle));
  endtask

  // run one random phase
  task automatic random_phase(string name, int requests, int req_rate, int rec_rate, int close_rate, int hot, int chase);
    int start;
    req_percent = req_rate;
    rec_percent = rec_rate;
    close_percent = close_rate;
    hot_percent = hot;
    chase_percent = chase;
    hot_row = $urandom_range(127);
    start = accepted;
    driving = 1'b1;
    while (accepted - start < requests * length_percent / 100) @(posedge clk);
    stop_requests();
    drain(name);
  endtask

  // measure sustained rate with a record from every op
  task automatic rate_check();
    int first;
    int cycles;
    int start;
    clear_bank(8'sd7, -8'sd3, 8'sd0);
    rec_percent = 100;
    for (int i = 0; i < WORDS; i++) send_fast(OP_HIT, 6'd1, i);
    @(negedge clk);
    req_valid = 1'b0;
    start = accepted;
    first = cycle;
    for (int i = 0; i < WORDS; i++) send_fast(OP_FREE, 6'd2, i);
    @(negedge clk);
    req_valid = 1'b0;
    cycles = cycle - first;
    $display("  rate: %0d updates with records in %0d cycles", accepted - start, cycles);
    if (cycles > WORDS + 8) fail("bank below one op per cycle with draining records");
    current_scan = 6'd2;
    scan_open = 1'b1;
    drain("rate");

    // repeat with the record port mostly stalled
    clear_bank(8'sd7, -8'sd3, 8'sd0);
    for (int i = 0; i < 128; i++) send_fast(OP_HIT, 6'd1, i);
    rec_percent = 5;
    for (int i = 0; i < 128; i++) send_fast(OP_FREE, 6'd2, i);
    @(negedge clk);
    req_valid = 1'b0;
    current_scan = 6'd2;
    scan_open = 1'b1;
    drain("rate stalled");
    rec_percent = 100;
  endtask

  // close arriving at an empty queue while every record slot is taken
  task automatic close_with_full_buffer();
    clear_bank(8'sd7, -8'sd3, 8'sd0);
    for (int i = 0; i < 8; i++) send(OP_HIT, 6'd1, 0, i % 4);
    rec_percent = 0;
    for (int i = 0; i < 4; i++) send(OP_FREE, 6'd2, 0, i);
    send(OP_FREE, 6'd2, 1, 0);
    send(OP_HIT, 6'd1, 2, 0);
    send(OP_FREE, 6'd2, 2, 0);
    wait_cycles(8);
    if (u_bank.slot_free || !u_bank.queue_empty) fail("record buffer not full ahead of the close");
    send(OP_CLOSE, 6'd2, 0, 0);
    wait_cycles(2);
    if (!u_bank.queue_empty || !u_bank.sweep_active) fail("close did not start its sweep at once");
    rec_percent = 100;
    current_scan = 6'd3;
    scan_open = 1'b0;
    drain("close with full buffer");
  endtask

  task automatic send_fast(logic [1:0] op, logic [5:0] stamp, int index);
    @(negedge clk);
    req_op = op;
    req_stamp = stamp;
    req_row = 7'(index >> 2);
    req_word = 2'(index);
    req_valid = 1'b1;
    @(posedge clk);
    while (!req_ready) @(posedge clk);
  endtask

  initial begin
    for (int i = 0; i < BANK_ROWS; i++) begin
      last_read_cycle[i] = 0;
      last_write_cycle[i] = 0;
    end
    for (int i = 0; i < 3; i++) read_seen[i] = 1'b0;

    // shorten random phases for slow simulators
    if ($test$plusargs("short")) length_percent = 10;

    // reset and first clear
    $display("bank bench: reset and clear");
    wait_cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    clear_bank(HIT_INC_DEFAULT, FREE_INC_DEFAULT, THRESHOLD_DEFAULT);

    // latency at the macro pins
    $display("bank bench: latency probes");
    for (int i = 0; i < 8; i++) latency_probe(15 * i + 3, i % 4);
    drain("latency");

    // random traffic
    $display("bank bench: random traffic");
    random_phase("dense hot", 3000, 100, 100, 2, 80, 10);
    random_phase("dense back-pressure", 3000, 100, 30, 2, 70, 20);
    random_phase("sparse sweep chase", 1500, 10, 100, 3, 30, 60);
    random_phase("medium mixed", 3000, 50, 60, 1, 50, 30);
    clear_bank(8'sd1, -8'sd1, 8'sd0);
    random_phase("crossing storm", 4000, 100, 20, 2, 90, 5);
    random_phase("crossing sparse", 2000, 20, 50, 4, 60, 30);
    clear_bank(8'sd100, -8'sd100, -8'sd20);
    random_phase("saturation", 3000, 80, 70, 3, 70, 20);
    clear_bank(8'sd127, -8'sd128, 8'sd126);
    random_phase("extremes", 2000, 70, 90, 3, 70, 20);
    clear_bank(HIT_INC_DEFAULT, FREE_INC_DEFAULT, THRESHOLD_DEFAULT);
    random_phase("many scans", 6000, 90, 80, 8, 60, 30);
    random_phase("stalled records", 2000, 100, 3, 2, 70, 20);
    clear_bank(8'sd1, -8'sd1, 8'sd0);
    random_phase("record flood", 3000, 100, 10, 12, 95, 0);

    // throughput
    $display("bank bench: rate");
    rate_check();
    close_with_full_buffer();

    // clear and reset in mid-traffic
    $display("bank bench: clear and reset in traffic");
    clear_bank(HIT_INC_DEFAULT, FREE_INC_DEFAULT, THRESHOLD_DEFAULT);
    req_percent = 100;
    rec_percent = 50;
    driving = 1'b1;
    wait_cycles(700);
    @(negedge clk);
    driving = 1'b0;
    req_valid = 1'b0;
    clear_bank(HIT_INC_DEFAULT, FREE_INC_DEFAULT, THRESHOLD_DEFAULT);
    random_phase("after clear", 1000, 100, 80, 3, 60, 30);
    driving = 1'b1;
    wait_cycles(500);
    @(negedge clk);
    driving = 1'b0;
    req_valid = 1'b0;
    rst_n = 1'b0;
    enable = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    if (!idle) fail("not idle after reset");
    clear_bank(HIT_INC_DEFAULT, FREE_INC_DEFAULT, THRESHOLD_DEFAULT);
    random_phase("after reset", 1000, 100, 80, 3, 60, 30);

    // coverage and result
    $display("bank bench: accepted=%0d records=%0d forwarded write=%0d written=%0d merges=%0d retires=%0d",
             accepted, records_seen, forward_write_count, forward_written_count, merge_count, retire_count);
    $display("bank bench: sweep ops=%0d forced=%0d longest update run during sweep=%0d record stalls=%0d",
             sweep_ops, forced_count, max_run, full_stalls);
    if (max_run != 3) fail($sformatf("longest update run during a sweep is %0d, expected 3", max_run));
    if (forward_write_count == 0 || forward_written_count == 0 || forced_count == 0 || full_stalls == 0) fail("coverage hole");
    if (errors == 0) $display("PASS ogu_bank_tb (%0d cycles)", cycle);
    else $display("FAIL ogu_bank_tb: %0d errors", errors);
    $finish;
  end

endmodule
