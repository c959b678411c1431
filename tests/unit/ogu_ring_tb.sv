// Ring station unit testbench

`timescale 1ps / 1ps

module ogu_ring_tb;

  localparam int NUM_WALKERS = 8;
  localparam int COUNT_BITS = $clog2(NUM_WALKERS + 1);
  localparam int CLK_HALF_PS = 455;
  localparam int RING_HALF_PS = 5000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int FIRST_FLIT_WAIT = 8;
  localparam int SAFE_SPACING = 10;

  localparam int TOP = 0;
  localparam int SLICE = 4;

  // clocks and pad resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b0;

  int errors = 0;
  int checks = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  initial begin
    #(137);
    forever begin
      #(CLK_HALF_PS) clk = ~clk;
    end
  end

  initial begin
    #(2411);
    forever begin
      #(RING_HALF_PS) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // watchdog
  initial begin
    #(400_000_000);
    $display("FAIL watchdog expired");
    $finish;
  end

  // reset synchronizers, one per domain and station as in the design
  logic top_core_rst_n;
  logic top_ring_rst_n;
  logic slice_core_rst_n;
  logic slice_ring_rst_n;

  ogu_reset_sync u_top_core_reset (.clk(clk), .rst_n(rst_n), .rst_n_out(top_core_rst_n));
  ogu_reset_sync u_top_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .rst_n_out(top_ring_rst_n));
  ogu_reset_sync u_slice_core_reset (.clk(clk), .rst_n(rst_n), .rst_n_out(slice_core_rst_n));
  ogu_reset_sync u_slice_ring_reset (.clk(ring_clk), .rst_n(ring_rst_n), .rst_n_out(slice_ring_rst_n));

  // ring: host, top station, slice station, host
  logic        host_valid = 1'b0;
  logic [15:0] host_data = 16'h0000;
  logic        top_out_valid;
  logic [15:0] top_out_data;
  logic        slice_out_valid;
  logic [15:0] slice_out_data;

  // top core-side stimulus
  logic                  ray_enable;
  logic                  core_busy_extra = 1'b0;
  logic                  scan_open = 1'b0;
  logic                  scan_reuse = 1'b0;
  logic                  ray_accepted = 1'b0;
  logic                  ray_dropped = 1'b0;
  logic [COUNT_BITS-1:0] updates_emitted = '0;
  logic [COUNT_BITS-1:0] updates_filtered = '0;
  logic                  record_out = 1'b0;
  logic                  scan_closed = 1'b0;

  // slice core-side models
  logic [7:0] hit_inc;
  logic [7:0] free_inc;
  logic [7:0] threshold;
  logic       open;
  logic       busy;
  logic       clear_start;
  logic       clear_done;
  logic       drained = 1'b1;
  logic       bist_start;
  logic       bist_done;
  logic       bist_fail;
  logic [3:0] bist_fail_macro;
  logic [6:0] bist_fail_addr;
  logic [5:0] bist_fail_bit;
  logic [1:0] upd_accepted = 2'b00;
  logic       rec_sent = 1'b0;

  ogu_top_regs #(.NUM_WALKERS(NUM_WALKERS)) u_top (
    .clk(clk),
    .rst_n(top_core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(top_ring_rst_n),
    .scan_en(scan_en),
    .ring_in_valid(host_valid),
    .ring_in_data(host_data),
    .ring_out_valid(top_out_valid),
    .ring_out_data(top_out_data),
    .ray_enable(ray_enable),
    .core_busy(busy | core_busy_extra),
    .scan_open(scan_open),
    .scan_reuse(scan_reuse),
    .ray_accepted(ray_accepted),
    .ray_dropped(ray_dropped),
    .updates_emitted(updates_emitted),
    .updates_filtered(updates_filtered),
    .record_out(record_out),
    .scan_closed(scan_closed)
  );

  ogu_slice_regs u_slice (
    .clk(clk),
    .rst_n(slice_core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(slice_ring_rst_n),
    .scan_en(scan_en),
    .slice_id(2'd0),
    .ring_in_valid(top_out_valid),
    .ring_in_data(top_out_data),
    .ring_out_valid(slice_out_valid),
    .ring_out_data(slice_out_data),
    .hit_inc(hit_inc),
    .free_inc(free_inc),
    .threshold(threshold),
    .open(open),
    .busy(busy),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .drained(drained),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_macro(bist_fail_macro),
    .bist_fail_addr(bist_fail_addr),
    .bist_fail_bit(bist_fail_bit),
    .upd_accepted(upd_accepted),
    .rec_sent(rec_sent)
  );

  // bank clear model: 128 cycles after clear_start
  int clear_count = 0;
  int clear_runs = 0;

  always @(posedge clk) begin
    if (!slice_core_rst_n) begin
      clear_count <= 0;
    end else if (clear_start) begin
      clear_count <= 129;
      clear_runs <= clear_runs + 1;
    end else if (clear_count > 0) begin
      clear_count <= clear_count - 1;
    end
  end

  assign clear_done = clear_count == 0;

  // BIST model: done after a fixed run with a chosen result
  int         bist_count = 0;
  int         bist_runs = 0;
  logic       stub_fail = 1'b1;
  logic [3:0] stub_macro = 4'd8;
  logic [6:0] stub_addr = 7'h2d;
  logic [5:0] stub_bit = 6'h21;

  always @(posedge clk) begin
    if (!slice_core_rst_n) begin
      bist_count <= 0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr <= '0;
      bist_fail_bit <= '0;
    end else if (bist_start) begin
      bist_count <= 300;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_macro <= '0;
      bist_fail_addr <= '0;
      bist_fail_bit <= '0;
      bist_runs <= bist_runs + 1;
    end else if (bist_count == 1) begin
      bist_count <= 0;
      bist_done <= 1'b1;
      bist_fail <= stub_fail;
      bist_fail_macro <= stub_macro;
      bist_fail_addr <= stub_addr;
      bist_fail_bit <= stub_bit;
    end else if (bist_count > 1) begin
      bist_count <= bist_count - 1;
    end
  end

  // collect returned flits
  logic [15:0] returned [$];

  always @(negedge ring_clk) begin
    if (slice_out_valid) begin
      returned.push_back(slice_out_data);
    end
  end

  // checks
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at ring cycle %0d: %s", ring_cycle, what);
    end
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // send one frame and return what comes back
  task automatic frame(input bit write, input int station, input int addr, input logic [15:0] data,
                       output logic [15:0] header_back, output logic [15:0] data_back);
    returned.delete();
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = {write, 2'b00, 3'(station), 10'(addr)};
    @(negedge ring_clk);
    host_data = data;
    @(negedge ring_clk);
    host_valid = 1'b0;
    host_data = 16'hdead;
    ring_wait(4);
    header_back = returned.size() > 0 ? returned[0] : 16'hxxxx;
    data_back = returned.size() > 1 ? returned[1] : 16'hxxxx;
    check(returned.size() == 2, $sformatf("frame returned %0d flits", returned.size()));
  endtask

  // send a frame that a reset may cut short
  task automatic frame_loose(input bit write, input int station, input int addr, input logic [15:0] data,
                             output logic [15:0] header_back, output logic [15:0] data_back);
    returned.delete();
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = {write, 2'b00, 3'(station), 10'(addr)};
    @(negedge ring_clk);
    host_data = data;
    @(negedge ring_clk);
    host_valid = 1'b0;
    host_data = 16'hdead;
    ring_wait(4);
    header_back = returned.size() > 0 ? returned[0] : 16'hxxxx;
    data_back = returned.size() > 1 ? returned[1] : 16'hxxxx;
  endtask

  task automatic read_expect(input int station, input int addr, input logic [15:0] expected, input string name);
    logic [15:0] header_back;
    logic [15:0] data_back;
    frame(1'b0, station, addr, 16'h5a5a, header_back, data_back);
    check(header_back[14] && !header_back[13], $sformatf("%s read header %h", name, header_back));
    check(data_back === expected, $sformatf("%s reads %h, expected %h", name, data_back, expected));
  endtask

  task automatic read_value(input int station, input int addr, output logic [15:0] value);
    logic [15:0] header_back;
    frame(1'b0, station, addr, 16'h0000, header_back, value);
    check(header_back[14] && !header_back[13], $sformatf("read %0d:%h header %h", station, addr, header_back));
  endtask

  task automatic write_expect(input int station, input int addr, input logic [15:0] data, input bit error,
                              input string name);
    logic [15:0] header_back;
    logic [15:0] data_back;
    frame(1'b1, station, addr, data, header_back, data_back);
    check(header_back[14] && header_back[13] == error,
          $sformatf("%s write header %h, expected E=%0d", name, header_back, error));
    check(data_back === data, $sformatf("%s write data came back as %h", name, data_back));
  endtask

  task automatic unmapped_expect(input int station, input int addr);
    logic [15:0] header_back;
    logic [15:0] data_back;
    frame(1'b0, station, addr, 16'h1234, header_back, data_back);
    check(header_back[14] && header_back[13] && data_back === 16'h0000,
          $sformatf("read of unmapped %0d:%h gave %h %h", station, addr, header_back, data_back));
    frame(1'b1, station, addr, 16'h1234, header_back, data_back);
    check(header_back[14] && header_back[13] && data_back === 16'h1234,
          $sformatf("write of unmapped %0d:%h gave %h %h", station, addr, header_back, data_back));
  endtask

  // wait until the slice is back in RUN
  task automatic wait_slice_run(input string why);
    int waited;
    waited = 0;
    while (!(open && !busy) && waited < 20000) begin
      core_wait(1);
      waited++;
    end
    check(open && !busy, $sformatf("slice did not return to RUN (%s)", why));
    ring_wait(6);
  endtask

  // pad resets, asynchronous to both clocks
  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    #(cycles * 2 * CLK_HALF_PS);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_rst_n = 1'b0;
    #(cycles * 2 * RING_HALF_PS);
    ring_rst_n = 1'b1;
  endtask

  // core-side events
  task automatic pulse_events(input int rays, input int drops, input int emitted, input int filtered,
                              input int records, input int closes, input int updates, input int sent);
    int most;
    most = rays;
    most = drops > most ? drops : most;
    most = emitted > most ? emitted : most;
    most = filtered > most ? filtered : most;
    most = records > most ? records : most;
    most = closes > most ? closes : most;
    most = updates > most ? updates : most;
    most = sent > most ? sent : most;
    for (int i = 0; i < most; i++) begin
      @(negedge clk);
      ray_accepted = i < rays;
      ray_dropped = i < drops;
      updates_emitted = i < emitted ? COUNT_BITS'(NUM_WALKERS) : '0;
      updates_filtered = i < filtered ? COUNT_BITS'(3) : '0;
      record_out = i < records;
      scan_closed = i < closes;
      upd_accepted = i < updates ? ((i % 3 == 0) ? 2'b11 : 2'b01) : 2'b00;
      rec_sent = i < sent;
    end
    @(negedge clk);
    ray_accepted = 1'b0;
    ray_dropped = 1'b0;
    updates_emitted = '0;
    updates_filtered = '0;
    record_out = 1'b0;
    scan_closed = 1'b0;
    upd_accepted = 2'b00;
    rec_sent = 1'b0;
  endtask

  function automatic int lane_updates(input int updates);
    int total;
    total = 0;
    for (int i = 0; i < updates; i++) begin
      total += (i % 3 == 0) ? 2 : 1;
    end
    return total;
  endfunction

  // expected counter values
  int expected_counter [6];
  int expected_updates_in = 0;
  int expected_records_slice = 0;

  task automatic add_events(input int rays, input int drops, input int emitted, input int filtered,
                            input int records, input int closes, input int updates, input int sent);
    pulse_events(rays, drops, emitted, filtered, records, closes, updates, sent);
    expected_counter[0] = (expected_counter[0] + rays) % 65536;
    expected_counter[1] = (expected_counter[1] + drops) % 65536;
    expected_counter[2] = (expected_counter[2] + emitted * NUM_WALKERS) % 65536;
    expected_counter[3] = (expected_counter[3] + filtered * 3) % 65536;
    expected_counter[4] = (expected_counter[4] + records) % 65536;
    expected_counter[5] = (expected_counter[5] + closes) % 65536;
    expected_updates_in = (expected_updates_in + lane_updates(updates)) % 65536;
    expected_records_slice = (expected_records_slice + sent) % 65536;
  endtask

  task automatic check_counters(input string when);
    string names [6] = '{"RAYS_ACCEPTED", "RAYS_DROPPED", "UPDATES_EMITTED", "UPDATES_FILTERED", "RECORDS_OUT",
                         "SCANS_CLOSED"};
    ring_wait(10);
    for (int i = 0; i < 6; i++) begin
      read_expect(TOP, 3 + i, 16'(expected_counter[i]), $sformatf("%s %s", names[i], when));
    end
    read_expect(SLICE, 8, 16'(expected_updates_in), $sformatf("UPDATES_IN %s", when));
    read_expect(SLICE, 9, 16'(expected_records_slice), $sformatf("slice RECORDS_OUT %s", when));
  endtask

  task automatic zero_expected();
    for (int i = 0; i < 6; i++) begin
      expected_counter[i] = 0;
    end
    expected_updates_in = 0;
    expected_records_slice = 0;
  endtask

  // two CONTROL writes, the second header a given number of cycles after the first
  task automatic write_pair(input int station, input int addr, input logic [15:0] first, input logic [15:0] second,
                            input int spacing, output bit second_refused);
    logic [15:0] first_header;
    logic [15:0] second_header;
    returned.delete();
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = {1'b1, 2'b00, 3'(station), 10'(addr)};
    @(negedge ring_clk);
    host_data = first;
    for (int i = 2; i < spacing; i++) begin
      @(negedge ring_clk);
      host_valid = 1'b0;
    end
    @(negedge ring_clk);
    host_valid = 1'b1;
    host_data = {1'b1, 2'b00, 3'(station), 10'(addr)};
    @(negedge ring_clk);
    host_data = second;
    @(negedge ring_clk);
    host_valid = 1'b0;
    ring_wait(4);
    check(returned.size() == 4, "write pair came back whole");
    first_header = returned[0];
    second_header = returned[2];
    check(first_header[14] && !first_header[13], $sformatf("first write of pair refused at spacing %0d", spacing));
    second_refused = second_header[13];
  endtask

  logic [15:0] value;
  bit          refused;
  int          worst_spacing;

  initial begin
    zero_expected();

    // reset both domains together
    $display("test: reset both domains");
    fork
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
    join
    ring_wait(FIRST_FLIT_WAIT);
    wait_slice_run("first reset");
    check(ray_enable === 1'b1, "ray_enable loaded as 1 after reset");
    check(hit_inc === 8'd7 && free_inc === 8'hfd && threshold === 8'd8, "default configuration loaded");
    check(clear_runs == 1, "one clear after reset");

    // every register of the top station
    $display("test: top station registers");
    read_expect(TOP, 0, 16'h4f08, "ID");
    read_expect(TOP, 1, 16'h0001, "CONTROL");
    read_expect(TOP, 2, 16'h0000, "STATUS");
    for (int i = 3; i <= 8; i++) begin
      read_expect(TOP, i, 16'h0000, $sformatf("counter %0d", i));
    end
    write_expect(TOP, 0, 16'hffff, 1'b1, "ID");
    for (int i = 2; i <= 8; i++) begin
      write_expect(TOP, i, 16'h0000, 1'b1, $sformatf("read-only %0d", i));
    end
    unmapped_expect(TOP, 9);
    unmapped_expect(TOP, 10'h3ff);
    write_expect(TOP, 1, 16'h0000, 1'b0, "CONTROL");
    ring_wait(SAFE_SPACING);
    check(ray_enable === 1'b0, "RAY_ENABLE cleared by CONTROL write");
    read_expect(TOP, 1, 16'h0000, "CONTROL after write");
    write_expect(TOP, 1, 16'hfffd, 1'b0, "CONTROL set");
    ring_wait(SAFE_SPACING);
    check(ray_enable === 1'b1, "RAY_ENABLE set by CONTROL write");
    read_expect(TOP, 1, 16'h0001, "CONTROL reads only RAY_ENABLE");

    // status bits
    $display("test: top status");
    core_busy_extra = 1'b1;
    scan_open = 1'b1;
    core_wait(2);
    scan_reuse = 1'b1;
    core_wait(1);
    scan_reuse = 1'b0;
    ring_wait(4);
    read_expect(TOP, 2, 16'h0007, "STATUS busy, open, reuse");
    write_expect(TOP, 1, 16'h0001, 1'b1, "CONTROL while busy");
    read_expect(TOP, 2, 16'h000f, "STATUS with REFUSED");
    core_busy_extra = 1'b0;
    scan_open = 1'b0;
    ring_wait(4);
    read_expect(TOP, 2, 16'h000c, "STATUS reuse and refused");

    // counters on both stations
    $display("test: counters");
    add_events(37, 5, 11, 4, 19, 2, 23, 13);
    check_counters("after events");
    write_expect(TOP, 1, 16'h0003, 1'b0, "CONTROL with CLEAR_COUNTERS");
    ring_wait(SAFE_SPACING);
    read_expect(TOP, 2, 16'h0000, "STATUS after CLEAR_COUNTERS");
    read_expect(TOP, 1, 16'h0001, "CONTROL after CLEAR_COUNTERS");
    for (int i = 0; i < 6; i++) begin
      expected_counter[i] = 0;
    end
    check_counters("after CLEAR_COUNTERS");
    add_events(3, 1, 2, 9, 1, 1, 4, 2);
    check_counters("after more events");

    // every register of the slice station
    $display("test: slice station registers");
    read_expect(SLICE, 0, 16'h5300, "slice ID");
    read_expect(SLICE, 1, 16'h0007, "HIT_INC");
    read_expect(SLICE, 2, 16'h00fd, "FREE_INC");
    read_expect(SLICE, 3, 16'h0008, "THRESHOLD");
    read_expect(SLICE, 4, 16'h0000, "COMMAND");
    read_expect(SLICE, 5, 16'h0002, "slice STATUS");
    read_expect(SLICE, 6, 16'h0000, "BIST_ADDR");
    read_expect(SLICE, 7, 16'h0000, "BIST_BIT");
    write_expect(SLICE, 1, 16'h1205, 1'b0, "HIT_INC");
    write_expect(SLICE, 2, 16'h34fe, 1'b0, "FREE_INC");
    write_expect(SLICE, 3, 16'h560c, 1'b0, "THRESHOLD");
    read_expect(SLICE, 1, 16'h0005, "HIT_INC written");
    read_expect(SLICE, 2, 16'h00fe, "FREE_INC written");
    read_expect(SLICE, 3, 16'h000c, "THRESHOLD written");
    check(hit_inc === 8'd7 && free_inc === 8'hfd && threshold === 8'd8, "staged writes leave the active values");
    for (int i = 0; i <= 9; i++) begin
      if (i < 1 || i > 4) begin
        write_expect(SLICE, i, 16'h0001, 1'b1, $sformatf("slice read-only %0d", i));
      end
    end
    unmapped_expect(SLICE, 10);
    unmapped_expect(SLICE, 10'h200);

    // a frame for a missing station comes back untaken
    begin
      logic [15:0] header_back;
      logic [15:0] data_back;
      frame(1'b0, 5, 0, 16'h7777, header_back, data_back);
      check(!header_back[14] && !header_back[13] && data_back === 16'h7777, "frame to station 5 not taken");
    end

    // CLEAR command loads the staged values
    $display("test: CLEAR command");
    write_expect(SLICE, 4, 16'h0001, 1'b0, "COMMAND CLEAR");
    ring_wait(4);
    read_expect(SLICE, 5, 16'h0003, "STATUS busy after CLEAR");
    wait_slice_run("CLEAR command");
    check(hit_inc === 8'd5 && free_inc === 8'hfe && threshold === 8'd12, "CLEAR loads the staged values");
    check(clear_runs == 2, "CLEAR command ran one clear");
    read_expect(SLICE, 5, 16'h0002, "STATUS after CLEAR");

    // undefined command values do nothing and are flagged
    write_expect(SLICE, 4, 16'h0003, 1'b0, "COMMAND 3");
    read_expect(SLICE, 5, 16'h0012, "STATUS REFUSED after COMMAND 3");
    check(open === 1'b1, "COMMAND 3 left the slice running");

    // BIST refused while not drained, then run
    $display("test: BIST command");
    drained = 1'b0;
    ring_wait(4);
    write_expect(SLICE, 4, 16'h0002, 1'b1, "BIST while not drained");
    read_expect(SLICE, 5, 16'h0010, "STATUS not drained, refused");
    drained = 1'b1;
    ring_wait(4);
    write_expect(SLICE, 4, 16'h0002, 1'b0, "COMMAND BIST");
    ring_wait(4);
    write_expect(SLICE, 4, 16'h0001, 1'b1, "COMMAND during BIST");
    write_expect(SLICE, 1, 16'h0009, 1'b0, "HIT_INC during BIST");
    wait_slice_run("BIST command");
    check(bist_runs == 1, "one BIST run");
    check(clear_runs == 3, "clear after BIST");
    check(hit_inc === 8'd9, "load after BIST takes the staged HIT_INC");
    read_expect(SLICE, 5, 16'h001e, "STATUS BIST done and failed");
    read_expect(SLICE, 6, 16'h802d, "BIST_ADDR");
    read_expect(SLICE, 7, 16'h0021, "BIST_BIT");
    stub_fail = 1'b0;
    stub_macro = 4'd0;
    stub_addr = 7'd0;
    stub_bit = 6'd0;
    write_expect(SLICE, 4, 16'h0002, 1'b0, "COMMAND BIST passing");
    wait_slice_run("second BIST");
    read_expect(SLICE, 5, 16'h0006, "STATUS BIST passed");
    read_expect(SLICE, 6, 16'h0000, "BIST_ADDR cleared");

    // refusal while a handshake runs, and the safe spacing
    $display("test: refusal and write spacing");
    write_pair(TOP, 1, 16'h0000, 16'h0001, 2, refused);
    check(refused, "back-to-back CONTROL write refused");
    read_expect(TOP, 2, 16'h0008, "STATUS REFUSED after back-to-back write");
    ring_wait(SAFE_SPACING);
    check(ray_enable === 1'b0, "first write of the pair applied");
    worst_spacing = 0;
    for (int trial = 0; trial < 60; trial++) begin
      int spacing;
      spacing = 2;
      refused = 1'b1;
      while (refused) begin
        #($urandom_range(0, 2 * RING_HALF_PS));
        ring_wait(SAFE_SPACING);
        write_pair(TOP, 1, 16'(trial % 2), 16'((trial + 1) % 2), spacing, refused);
        if (refused) begin
          spacing++;
        end
      end
      worst_spacing = spacing > worst_spacing ? spacing : worst_spacing;
      ring_wait(SAFE_SPACING);
      check(ray_enable === 1'((trial + 1) % 2), "second write of the pair applied");
    end
    $display("  least spacing that was never refused: %0d ring cycles (checked value %0d)", worst_spacing, SAFE_SPACING);
    check(worst_spacing <= SAFE_SPACING, "write spacing within the documented value");
    for (int trial = 0; trial < 20; trial++) begin
      #($urandom_range(0, 2 * RING_HALF_PS));
      ring_wait(SAFE_SPACING);
      write_pair(TOP, 1, 16'h0000, 16'h0001, SAFE_SPACING, refused);
      check(!refused, "write at the safe spacing accepted");
    end
    ring_wait(SAFE_SPACING);
    read_expect(TOP, 2, 16'h0000, "STATUS REFUSED cleared by an accepted write");

    // staged writes refused during the load handshake
    $display("test: core reset alone");
    write_expect(TOP, 1, 16'h0000, 1'b0, "CONTROL before core reset");
    ring_wait(SAFE_SPACING);
    add_events(5, 5, 5, 5, 5, 5, 5, 5);
    write_expect(SLICE, 1, 16'h0003, 1'b0, "HIT_INC before core reset");
    write_expect(SLICE, 2, 16'h00f0, 1'b0, "FREE_INC before core reset");
    write_expect(SLICE, 3, 16'h0011, 1'b0, "THRESHOLD before core reset");
    rst_n = 1'b0;
    ring_wait(4);
    check(ray_enable === 1'b0 && busy === 1'b1 && open === 1'b0, "core outputs in reset");
    write_expect(TOP, 1, 16'h0001, 1'b1, "CONTROL during core reset");
    write_expect(SLICE, 4, 16'h0001, 1'b1, "COMMAND during core reset");
    write_expect(SLICE, 1, 16'h0004, 1'b0, "HIT_INC during core reset");
    read_expect(TOP, 2, 16'h0009, "top STATUS during core reset");
    read_expect(SLICE, 5, 16'h0011, "slice STATUS during core reset");
    rst_n = 1'b1;
    wait_slice_run("core reset");
    check(ray_enable === 1'b0, "core reloads RAY_ENABLE 0 after reset");
    check(hit_inc === 8'd4 && free_inc === 8'hf0 && threshold === 8'h11, "core reloads staged values after reset");
    zero_expected();
    check_counters("after core reset");
    read_expect(TOP, 1, 16'h0000, "CONTROL kept through core reset");

    // ring reset alone
    $display("test: ring reset alone");
    add_events(7, 6, 5, 4, 3, 2, 1, 9);
    ring_reset(RING_RESET_CYCLES);
    ring_wait(FIRST_FLIT_WAIT);
    check(ray_enable === 1'b0 && hit_inc === 8'd4 && open === 1'b1, "core keeps its state through ring reset");
    read_expect(TOP, 1, 16'h0001, "CONTROL default after ring reset");
    read_expect(SLICE, 1, 16'h0007, "HIT_INC default after ring reset");
    read_expect(SLICE, 2, 16'h00fd, "FREE_INC default after ring reset");
    read_expect(SLICE, 3, 16'h0008, "THRESHOLD default after ring reset");
    read_expect(SLICE, 5, 16'h0002, "slice STATUS after ring reset");
    check_counters("after ring reset");

    // resets in every phase of a handshake
    $display("test: resets across handshakes");
    for (int offset = 0; offset < 130; offset += 3) begin
      logic [15:0] control;
      logic [15:0] header_back;
      logic [15:0] data_back;
      bit core_side;
      core_side = offset % 2 == 0;
      ring_wait(2);
      fork
        begin
          frame_loose(1'b1, TOP, 1, 16'(offset % 4 == 0), header_back, data_back);
          frame_loose(1'b1, SLICE, 1, 16'(offset % 256), header_back, data_back);
        end
        begin
          #(RING_HALF_PS * 2 * 2 + offset * CLK_HALF_PS * 2);
          if (core_side) begin
            core_reset(CORE_RESET_CYCLES);
          end else begin
            ring_reset(RING_RESET_CYCLES);
          end
        end
      join
      ring_wait(FIRST_FLIT_WAIT + 4);
      wait_slice_run("reset across handshake");
      if (core_side) begin
        read_value(TOP, 1, control);
        check(ray_enable === control[0], $sformatf("offset %0d core reset: RAY_ENABLE %b against CONTROL %h", offset,
                                                  ray_enable, control));
      end
      write_expect(TOP, 1, 16'h0001, 1'b0, "CONTROL after reset across handshake");
      write_expect(SLICE, 4, 16'h0001, 1'b0, "COMMAND after reset across handshake");
      wait_slice_run("CLEAR after reset across handshake");
      read_value(SLICE, 1, control);
      check(hit_inc === control[7:0], $sformatf("offset %0d: active HIT_INC %h against staged %h", offset, hit_inc,
                                               control));
      check(ray_enable === 1'b1, "CONTROL write after reset applied");
    end

    // An access in the first cycle after the core reset is either refused
    // or applied once the core has reloaded CONTROL.
    $display("test: access right after reset");
    write_expect(TOP, 1, 16'h0000, 1'b0, "CONTROL ahead of short core reset");
    ring_wait(SAFE_SPACING);
    core_reset(CORE_RESET_CYCLES);
    begin
      logic [15:0] header_back;
      logic [15:0] data_back;
      frame(1'b1, TOP, 1, 16'h0001, header_back, data_back);
      wait_slice_run("short core reset");
      ring_wait(SAFE_SPACING);
      $display("  CONTROL write right after core reset: %s", header_back[13] ? "refused" : "accepted");
      check(ray_enable === !header_back[13], "CONTROL write right after core reset refused or applied");
      read_expect(TOP, 1, {15'd0, !header_back[13]}, "CONTROL after write right after core reset");
    end
    ring_reset(RING_RESET_CYCLES);
    ring_wait(FIRST_FLIT_WAIT - 1);
    read_expect(SLICE, 0, 16'h5300, "first read after ring reset");
    ring_reset(RING_RESET_CYCLES);
    ring_wait(FIRST_FLIT_WAIT - 1);
    write_expect(TOP, 1, 16'h0000, 1'b0, "first write after ring reset");
    ring_wait(SAFE_SPACING);
    check(ray_enable === 1'b0, "first write after ring reset applied");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS ogu_ring_tb");
    end else begin
      $display("FAIL ogu_ring_tb");
    end
    $finish;
  end

endmodule
