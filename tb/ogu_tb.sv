// Occupancy grid updater testbench

module ogu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SCAN_CHAINS = ogu_pkg::TOP_SCAN_CHAINS + 4 * ogu_pkg::SLICE_SCAN_CHAINS;

  // Cycles from ray acceptance to the first cell in the walker output register (K), as documented for ogu_top.
  localparam int RAY_TO_WALKER_CYCLES = 2;
  localparam int WALKER_TO_WRITE_CYCLES = 8;
  localparam int WRITE_LATENCY_LIMIT = 9;
  localparam real WALKER_RATE_LIMIT = 0.75;
  localparam real WALKER_RATE_MARGIN = 0.80;

  // The spine cycle model gives 0.889 on the scan workload for eight walkers, FIFOs of three and a history of two. It
  // counts the cycles a little differently from this bench, so the rate is held within 0.005 of it.
  localparam real WALKER_RATE_MODEL = 0.889;
  localparam real WALKER_RATE_TOLERANCE = 0.005;

  // reset lengths and ring timing
  localparam int CORE_RESET_CYCLES = 48;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_WAKE_CYCLES = 8;
  localparam int CORE_WRITE_SPACING = 10;
  localparam int RING_RETURN_EDGES = 5;
  localparam int RESET_GRACE_CYCLES = 4;

  // Tasks drive just after a clock edge, because Verilator runs a non-blocking assignment in an initial block at once.
  localparam realtime CORE_DRIVE_DELAY = 0.1;
  localparam realtime RING_DRIVE_DELAY = 1.0;

  // ring stations and registers
  localparam int TOP_STATION = 0;
  localparam int TOP_ID = 10'h000;
  localparam int TOP_CONTROL = 10'h001;
  localparam int TOP_STATUS = 10'h002;
  localparam int TOP_RAYS_ACCEPTED = 10'h003;
  localparam int TOP_RAYS_DROPPED = 10'h004;
  localparam int TOP_UPDATES_EMITTED = 10'h005;
  localparam int TOP_UPDATES_FILTERED = 10'h006;
  localparam int TOP_RECORDS_OUT = 10'h007;
  localparam int TOP_SCANS_CLOSED = 10'h008;
  localparam int SLICE_ID = 10'h000;
  localparam int SLICE_HIT_INC = 10'h001;
  localparam int SLICE_FREE_INC = 10'h002;
  localparam int SLICE_THRESHOLD = 10'h003;
  localparam int SLICE_COMMAND = 10'h004;
  localparam int SLICE_STATUS = 10'h005;
  localparam int SLICE_BIST_ADDR = 10'h006;
  localparam int SLICE_BIST_BIT = 10'h007;
  localparam int SLICE_UPDATES_IN = 10'h008;
  localparam int SLICE_RECORDS_OUT = 10'h009;
  localparam logic [15:0] COMMAND_CLEAR = 16'd1;
  localparam logic [15:0] COMMAND_BIST = 16'd2;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [71:0] ray_data = '0;
  logic chg_valid;
  logic chg_ready = 1'b0;
  logic [31:0] chg_data;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ogu_top dut (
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int num_walkers = 8;

  // report helpers
  function automatic longint now();
    return ogu_tb_pkg::cycle_now();
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR   cycle %0d: %s", now(), message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", now(), message);
  endfunction

  // core clock from +period_ns, ring clock at 10 ns with its own phase
  real period_ns = 0.909;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    ogu_tb_pkg::clock_period = period_ns;
    ogu_tb_pkg::clock_origin = 1.0;
    #1.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  initial begin
    #3.37;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  function automatic logic [71:0] make_ray(int x0, int y0, int x1, int y1, bit max_range, bit last, int scan);
    return {6'(scan), last, max_range, 16'(y1), 16'(x1), 16'(y0), 16'(x0)};
  endfunction

  // address hash of the specification
  function automatic int slice_of(int x, int y);
    logic [6:0] cx;
    logic [6:0] cy;
    cx = 7'(x);
    cy = 7'(y);
    return int'({cx[1] ^ cy[0], cx[0]});
  endfunction

  function automatic int bank_of(int x, int y);
    logic [6:0] cx;
    logic [6:0] cy;
    cx = 7'(x);
    cy = 7'(y);
    return int'(cx[4:2] ^ cy[3:1]);
  endfunction

  function automatic int macro_of(int x, int y);
    return slice_of(x, y) * 9 + bank_of(x, y);
  endfunction

  //
  // Ray port
  //

  logic [71:0] ray_queue [$];
  int ray_gap_percent = 0;
  longint accept_cycles [$];
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  int core_low_cycles = 0;
  longint ray_held_cycles = 0;

  function automatic void send_ray(logic [71:0] ray);
    ray_queue.push_back(ray);
  endfunction

  function automatic bit rays_pending();
    return ray_queue.size() != 0 || ray_valid;
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      core_low_cycles <= core_low_cycles + 1;
    else
      core_low_cycles <= 0;

    if (ray_valid && !ray_ready)
      ray_held_cycles++;
    if (ray_valid && ray_ready) begin
      if (!rst_n && core_low_cycles >= RESET_GRACE_CYCLES)
        fail("ray taken while the core is in reset");
      if (first_accept_cycle < 0)
        first_accept_cycle = now();
      last_accept_cycle = now();
      accept_cycles.push_back(now());
      void'(ogu_ref_pkg::apply_ray(ray_data));
    end

    if (!(ray_valid && !ray_ready)) begin
      if (ray_queue.size() != 0 && $urandom_range(99) >= ray_gap_percent) begin
        ray_valid <= 1'b1;
        ray_data <= ray_queue.pop_front();
      end
      else begin
        ray_valid <= 1'b0;
      end
    end
  end

  //
  // Changed-cell port
  //

  int chg_ready_percent = 100;
  bit chg_hold = 1'b0;
  logic [2:0] next_seq [4];
  int slice_records [4];
  int records_seen = 0;
  longint last_record_cycle = 0;
  logic chg_was_waiting = 1'b0;
  logic [31:0] chg_waiting_data;
  longint record_cycle [int];
  longint slice_record_cycle [4];

  function automatic void reset_record_counts(int slice);
    next_seq[slice] = '0;
    slice_records[slice] = 0;
  endfunction

  function automatic void take_record(logic [31:0] data);
    int x;
    int y;
    int index;
    int slice;
    ogu_ref_pkg::record_t expected;
    x = int'(data[6:0]);
    y = int'(data[13:7]);
    slice = slice_of(x, y);
    index = ogu_ref_pkg::cell_index(x, y);
    records_seen++;
    slice_records[slice]++;
    slice_record_cycle[slice] = now();
    last_record_cycle = now();
    record_cycle[index] = now();

    if (data[31:29] != next_seq[slice])
      fail($sformatf("slice %0d record seq %0d, expected %0d (cell %0d,%0d)", slice, data[31:29], next_seq[slice], x, y));
    next_seq[slice] = data[31:29] + 3'd1;

    if (ogu_ref_pkg::expected[index].size() == 0) begin
      fail($sformatf("unexpected record cell (%0d,%0d) L %0d occ %0d stamp %0d", x, y, $signed(data[21:14]), data[22],
                     data[28:23]));
      return;
    end
    expected = ogu_ref_pkg::expected[index].pop_front();
    ogu_ref_pkg::expected_count--;
    if (expected.level != data[21:14] || expected.occupied != data[22] || expected.stamp != data[28:23])
      fail($sformatf("record cell (%0d,%0d): got L %0d occ %0d stamp %0d, expected L %0d occ %0d stamp %0d", x, y,
                     $signed(data[21:14]), data[22], data[28:23], $signed(expected.level), expected.occupied,
                     expected.stamp));
  endfunction

  always @(posedge clk) begin
    if (chg_valid && !rst_n && core_low_cycles >= RESET_GRACE_CYCLES)
      fail("chg_valid high while the core is in reset");
    if (rst_n && chg_was_waiting && (!chg_valid || chg_data != chg_waiting_data))
      fail("chg_data changed or chg_valid fell before the record was taken");

    if (chg_valid && chg_ready && rst_n)
      take_record(chg_data);

    chg_was_waiting <= chg_valid && !chg_ready && rst_n;
    chg_waiting_data <= chg_data;
    chg_ready <= !chg_hold && ($urandom_range(99) < chg_ready_percent);
  end

  //
  // Register ring
  //

  typedef struct {
    logic [15:0] header;
    logic [15:0] data;
    int          header_edge;
  } frame_t;

  frame_t ring_frames [$];
  logic [15:0] ring_flits [$];
  bit ring_have_header = 1'b0;
  logic [15:0] ring_header;

  int ring_low_cycles = 0;

  // ring edges seen, the first edge that sampled ring_rst_n low, and frames returned, none of them ever cleared
  int ring_edges_seen = 0;
  int ring_reset_edge = -1;
  int ring_header_edge;
  int ring_frames_returned = 0;
  frame_t ring_frame_last;

  always @(posedge ring_clk) begin
    ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
    if (!ring_rst_n && ring_out_valid && ring_low_cycles > 4)
      fail("ring_out_valid high while the ring is in reset");
    if (!ring_rst_n) begin
      if (ring_low_cycles == 1)
        ring_reset_edge = ring_edges_seen;
      ring_have_header = 1'b0;
    end
    else if (ring_out_valid) begin
      ring_flits.push_back(ring_out_data);
      if (!ring_have_header) begin
        ring_header = ring_out_data;
        ring_header_edge = ring_edges_seen;
        ring_have_header = 1'b1;
      end
      else begin
        ring_frame_last = '{ring_header, ring_out_data, ring_header_edge};
        ring_frames.push_back(ring_frame_last);
        ring_frames_returned++;
        ring_have_header = 1'b0;
      end
    end
    ring_edges_seen++;
  end

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ring clock edges, in core cycles from the clock origin
  real ring_edge_position [$];

  always @(posedge ring_clk)
    ring_edge_position.push_back(($realtime - ogu_tb_pkg::clock_origin) / ogu_tb_pkg::clock_period);

  // ring edge at which each header was sent, counted as in ring_edge_position
  int sent_header_edge [$];
  int sent_header_station [$];

  task automatic ring_send(bit write, int station, int address, logic [15:0] value);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 2'b00, 3'(station), 10'(address)};
    sent_header_edge.push_back(ring_edge_position.size());
    sent_header_station.push_back(station);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = value;
  endtask

  task automatic ring_idle();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h5a5a;
  endtask

  // Wait for one returned frame
  task automatic ring_receive(output frame_t frame, output bit returned);
    int waited;
    waited = 0;
    returned = 1'b0;
    while (ring_frames.size() == 0 && waited < 64) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_frames.size() != 0) begin
      frame = ring_frames.pop_front();
      returned = 1'b1;
    end
  endtask

  task automatic ring_access(bit write, int station, int address, logic [15:0] value, output logic [15:0] data,
                             output bit taken, output bit refused);
    frame_t frame;
    bit returned;
    ring_frames.delete();
    ring_send(write, station, address, value);
    ring_idle();
    ring_receive(frame, returned);
    check_return(frame, returned, sent_header_edge[$]);
    data = frame.data;
    taken = frame.header[14];
    refused = frame.header[13];
    if (!returned) begin
      fail($sformatf("ring frame to station %0d address 0x%03x did not return", station, address));
      taken = 1'b0;
      refused = 1'b1;
      data = '0;
    end
    else if (frame.header[15] != write || frame.header[12:0] != {3'(station), 10'(address)}) begin
      fail($sformatf("ring header returned as 0x%04x for station %0d address 0x%03x", frame.header, station, address));
    end
  endtask

  // A frame's header is sampled at ring_out RING_RETURN_EDGES ring edges after ring_in sampled it, one register per
  // station, so a reply seen at any other edge belongs to another access.
  function automatic void check_return(frame_t frame, bit returned, int sent_edge);
    if (returned && frame.header_edge != sent_edge + RING_RETURN_EDGES)
      fail($sformatf("reply 0x%04x came back %0d ring edges after its header, expected %0d", frame.header,
                     frame.header_edge - sent_edge, RING_RETURN_EDGES));
  endfunction

  task automatic ring_read(int station, int address, output logic [15:0] data);
    bit taken;
    bit refused;
    ring_access(1'b0, station, address, '0, data, taken, refused);
    if (!taken || refused)
      fail($sformatf("read of station %0d address 0x%03x: A %0d E %0d", station, address, taken, refused));
  endtask

  task automatic ring_write(int station, int address, logic [15:0] value);
    logic [15:0] data;
    bit taken;
    bit refused;
    ring_access(1'b1, station, address, value, data, taken, refused);
    if (!taken || refused)
      fail($sformatf("write of 0x%04x to station %0d address 0x%03x: A %0d E %0d", value, station, address, taken, refused));
  endtask

  task automatic ring_expect(bit write, int station, int address, logic [15:0] value, bit expect_taken,
                             bit expect_refused, string what);
    logic [15:0] data;
    bit taken;
    bit refused;
    ring_access(write, station, address, value, data, taken, refused);
    if (taken != expect_taken || refused != expect_refused)
      fail($sformatf("%s: A %0d E %0d, expected A %0d E %0d", what, taken, refused, expect_taken, expect_refused));
    if (!write && refused && data != '0)
      fail($sformatf("%s: refused read returned 0x%04x, expected 0", what, data));
  endtask

  task automatic check_register(int station, int address, logic [15:0] expected, logic [15:0] mask, string name);
    logic [15:0] data;
    ring_read(station, address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads 0x%04x, expected 0x%04x (mask 0x%04x)", name, data, expected, mask));
  endtask

  // Core-side write, then the spacing that avoids refusal
  task automatic core_write(int station, int address, logic [15:0] value);
    ring_write(station, address, value);
    ring_cycles(CORE_WRITE_SPACING);
  endtask

  //
  // Resets and start-up
  //

  task automatic wait_ray_ready(int limit);
    int waited;
    waited = 0;
    while (!ray_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ray_ready)
      fail($sformatf("ray_ready still low %0d cycles after reset or clear", limit));
  endtask

  function automatic void after_core_reset();
    ogu_ref_pkg::reset_core();
    for (int slice = 0; slice < 4; slice++)
      reset_record_counts(slice);
    records_seen = 0;
  endfunction

  // Both resets from power-up
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ogu_tb_pkg::expect_clear();
    ring_cycles(RING_RESET_CYCLES + 1);
    @(posedge clk);
    #(CORE_DRIVE_DELAY);
    rst_n = 1'b1;
    after_core_reset();
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ogu_ref_pkg::reset_ring();
    ring_cycles(RING_WAKE_CYCLES);
    wait_ray_ready(4000);
    check_cleared("start-up");
    note("start-up done");
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(CORE_DRIVE_DELAY);
    rst_n = 1'b0;
    ogu_tb_pkg::expect_clear();
    clk_cycles(cycles);
    #(CORE_DRIVE_DELAY);
    rst_n = 1'b1;
    after_core_reset();
  endtask

  task automatic ring_reset(int cycles);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_cycles(cycles);
    #(RING_DRIVE_DELAY);
    ring_rst_n = 1'b1;
    ogu_ref_pkg::reset_ring();
    ring_frames.delete();
  endtask

  function automatic void check_cleared(string when);
    int missing;
    missing = ogu_tb_pkg::rows_not_cleared();
    if (missing != 0)
      fail($sformatf("%s: %0d grid rows were not cleared", when, missing));
  endfunction

  //
  // Waiting and final checks
  //

  task automatic wait_rays_taken(int limit);
    int waited;
    waited = 0;
    while (rays_pending() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (rays_pending())
      fail($sformatf("%0d rays still waiting after %0d cycles (ray_ready %0d)", ray_queue.size() + ray_valid, limit,
                     ray_ready));
  endtask

  // Wait until the rays are taken, the grid is still, the records are out and every slice reports drained
  task automatic wait_quiet(int limit = 100000);
    longint start;
    logic [15:0] status;
    bit drained;
    int rounds;
    start = now();
    wait_rays_taken(limit);
    rounds = 0;
    forever begin
      while ((now() - ogu_tb_pkg::last_access_cycle < 48 || now() - last_record_cycle < 48 || chg_valid)
             && now() - start < limit)
        @(posedge clk);
      drained = 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        ring_read(4 + slice, SLICE_STATUS, status);
        drained &= status[1] && !status[0];
      end
      rounds = drained ? rounds + 1 : 0;
      if (rounds == 2 || now() - start >= limit)
        break;
    end
    if (rounds < 2)
      fail($sformatf("block not quiet after %0d cycles", limit));
  endtask

  function automatic void check_grid(string when);
    int mismatches;
    logic [15:0] got;
    logic [15:0] expected;
    mismatches = 0;
    for (int y = 0; y < 128; y++)
      for (int x = 0; x < 128; x++) begin
        got = ogu_tb_pkg::cell_word(macro_of(x, y), y, x / 32);
        expected = ogu_ref_pkg::word_at(x, y);
        if (got !== expected) begin
          mismatches++;
          if (mismatches <= 12)
            fail($sformatf("%s: cell (%0d,%0d) macro %0d row %0d word %0d: got L %0d stamp %0d state %0d, expected L %0d stamp %0d state %0d",
                           when, x, y, macro_of(x, y), y, x / 32, $signed(got[15:8]), got[7:2], got[1:0],
                           $signed(expected[15:8]), expected[7:2], expected[1:0]));
        end
      end
    if (mismatches != 0)
      fail($sformatf("%s: %0d of 16384 cells differ from the model", when, mismatches));
    else
      note($sformatf("%s: all 16384 cells match the model", when));
  endfunction

  // Expect one cell's word after the checks of check_all
  task automatic check_cell(int x, int y, logic [15:0] expected, string when);
    logic [15:0] got;
    got = ogu_tb_pkg::cell_word(macro_of(x, y), y, x / 32);
    if (got !== expected)
      fail($sformatf("%s: cell (%0d,%0d) holds L %0d stamp %0d state %0d, expected L %0d stamp %0d state %0d", when, x,
                     y, $signed(got[15:8]), got[7:2], got[1:0], $signed(expected[15:8]), expected[7:2], expected[1:0]));
  endtask

  function automatic void check_records_done(string when);
    int shown;
    ogu_ref_pkg::record_t record;
    if (ogu_ref_pkg::expected_count == 0) begin
      note($sformatf("%s: %0d records seen, none missing", when, records_seen));
      return;
    end
    fail($sformatf("%s: %0d expected records did not come out", when, ogu_ref_pkg::expected_count));
    shown = 0;
    for (int index = 0; index < ogu_ref_pkg::NUM_CELLS && shown < 6; index++)
      if (ogu_ref_pkg::expected[index].size() != 0) begin
        record = ogu_ref_pkg::expected[index][0];
        fail($sformatf("%s: missing record cell (%0d,%0d) L %0d occ %0d stamp %0d", when, record.x, record.y,
                       $signed(record.level), record.occupied, record.stamp));
        shown++;
      end
  endfunction

  function automatic void check_pairing(string when);
    if (ogu_tb_pkg::pairing_check && ogu_tb_pkg::idle_writes != 0)
      fail($sformatf("%s: %0d grid writes left their word unchanged; first: %s", when, ogu_tb_pkg::idle_writes,
                     ogu_tb_pkg::idle_write_first));
    if (ogu_tb_pkg::pairing_errors != 0)
      fail($sformatf("%s: %0d grid writes without their read two cycles ahead; first: %s", when,
                     ogu_tb_pkg::pairing_errors, ogu_tb_pkg::pairing_first_error));
  endfunction

  // Counters against the model; the snapshot may trail, so a mismatch is read again once
  task automatic check_counter(int station, int address, longint expected, string name);
    logic [15:0] data;
    ring_read(station, address, data);
    if (data != 16'(expected)) begin
      ring_cycles(24);
      ring_read(station, address, data);
    end
    if (data != 16'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, data, 16'(expected)));
  endtask

  bit slice_counters_valid = 1'b1;

  task automatic check_counters(string when);
    logic [15:0] filtered;
    logic [15:0] slice_in;
    longint passed;
    filtered = '0;
    check_counter(TOP_STATION, TOP_RAYS_ACCEPTED, ogu_ref_pkg::rays_taken, "RAYS_ACCEPTED");
    check_counter(TOP_STATION, TOP_RAYS_DROPPED, ogu_ref_pkg::rays_dropped, "RAYS_DROPPED");
    check_counter(TOP_STATION, TOP_UPDATES_EMITTED, ogu_ref_pkg::updates_emitted, "UPDATES_EMITTED");
    check_counter(TOP_STATION, TOP_RECORDS_OUT, records_seen, "top RECORDS_OUT");
    check_counter(TOP_STATION, TOP_SCANS_CLOSED, ogu_ref_pkg::scans_closed, "SCANS_CLOSED");
    if (slice_counters_valid) begin
      ring_read(TOP_STATION, TOP_UPDATES_FILTERED, filtered);
      passed = filtered;
      for (int slice = 0; slice < 4; slice++) begin
        ring_read(4 + slice, SLICE_UPDATES_IN, slice_in);
        passed += slice_in;
        check_counter(4 + slice, SLICE_RECORDS_OUT, slice_records[slice], $sformatf("slice %0d RECORDS_OUT", slice));
      end
      if (16'(passed) != 16'(ogu_ref_pkg::updates_emitted))
        fail($sformatf("%s: UPDATES_FILTERED %0d plus the slices' UPDATES_IN give %0d, expected UPDATES_EMITTED %0d",
                       when, filtered, 16'(passed), 16'(ogu_ref_pkg::updates_emitted)));
    end
    note($sformatf("%s: counters read (rays %0d, dropped %0d, updates %0d, filtered %0d, records %0d, scans %0d)", when,
                   ogu_ref_pkg::rays_taken, ogu_ref_pkg::rays_dropped, ogu_ref_pkg::updates_emitted, filtered,
                   records_seen, ogu_ref_pkg::scans_closed));
  endtask

  task automatic check_all(string when);
    wait_quiet();
    check_grid(when);
    check_records_done(when);
    check_pairing(when);
  endtask

  // Staged configuration on every slice, loaded by a clear of every slice
  task automatic stage_config(int slice, logic [7:0] hit_inc, logic [7:0] free_inc, logic [7:0] threshold);
    ring_write(4 + slice, SLICE_HIT_INC, {8'h00, hit_inc});
    ring_write(4 + slice, SLICE_FREE_INC, {8'h00, free_inc});
    ring_write(4 + slice, SLICE_THRESHOLD, {8'h00, threshold});
    ogu_ref_pkg::staged_hit_inc[slice] = hit_inc;
    ogu_ref_pkg::staged_free_inc[slice] = free_inc;
    ogu_ref_pkg::staged_threshold[slice] = threshold;
  endtask

  task automatic wait_slices_idle(int limit);
    logic [15:0] status;
    longint start;
    bit busy;
    start = now();
    do begin
      busy = 1'b0;
      for (int slice = 0; slice < 4; slice++) begin
        ring_read(4 + slice, SLICE_STATUS, status);
        busy |= status[0];
      end
    end while (busy && now() - start < limit);
    if (busy)
      fail($sformatf("a slice is still busy after %0d cycles", limit));
  endtask

  task automatic clear_slices();
    ogu_tb_pkg::expect_clear();
    for (int slice = 0; slice < 4; slice++) begin
      ring_write(4 + slice, SLICE_COMMAND, COMMAND_CLEAR);
      ogu_ref_pkg::clear_slice(slice);
      reset_record_counts(slice);
    end
    slice_counters_valid = 1'b0;
    ring_cycles(CORE_WRITE_SPACING);
    wait_slices_idle(20000);
    wait_ray_ready(4000);
    check_cleared("clear command");
  endtask

  // CLEAR one slice with the others running; the model clears the slice where the command is written
  task automatic clear_one_slice(int slice);
    ogu_tb_pkg::expect_clear();
    for (int id = 0; id < ogu_tb_pkg::NUM_MACROS; id++)
      if (id / 9 != slice)
        for (int row = 0; row < 128; row++)
          ogu_tb_pkg::cleared[id][row] = 1'b1;
    ring_write(4 + slice, SLICE_COMMAND, COMMAND_CLEAR);
    ogu_ref_pkg::clear_slice(slice);
    reset_record_counts(slice);
    slice_counters_valid = 1'b0;
    ring_cycles(CORE_WRITE_SPACING);
    wait_slices_idle(20000);
    wait_ray_ready(4000);
    check_cleared($sformatf("CLEAR of slice %0d", slice));
  endtask

  //
  // Workload: the scan cast from the window centre
  //

  task automatic test_workload();
    logic [15:0] id;
    int rays;
    real angle;
    longint emitted;
    longint cycles;
    real rate;
    int x1;
    int y1;
    ring_read(TOP_STATION, TOP_ID, id);
    if (id[15:8] != 8'h4f || id[7:0] < 6 || id[7:0] > 8)
      fail($sformatf("top ID reads 0x%04x", id));
    else
      num_walkers = int'(id[7:0]);

    rays = 720;
    for (int ray = 0; ray < rays; ray++) begin
      angle = 2.0 * 3.14159265358979 * ray / rays;
      x1 = 64 + int'(60.0 * $cos(angle));
      y1 = 64 + int'(60.0 * $sin(angle));
      send_ray(make_ray(64, 64, x1, y1, ray % 7 == 0, ray == rays - 1, 1));
    end
    note($sformatf("workload: %0d rays queued, %0d walkers", rays, num_walkers));
    ogu_tb_pkg::pairing_check = 1'b1;
    check_all("workload");

    // The rate counts the model's cell updates over the walkers and the cycles from the first ray accepted to the
    // last update emitted, taken as the last write of a pending state less the eight cycles from walker to write-back.
    emitted = ogu_ref_pkg::updates_emitted;
    cycles = ogu_tb_pkg::last_pending_write_cycle - WALKER_TO_WRITE_CYCLES - first_accept_cycle;
    rate = real'(emitted) / (real'(num_walkers) * real'(cycles));
    note($sformatf("workload: %0d updates emitted in %0d cycles, last ray taken at cycle %0d, ray port held %0d cycles",
                   emitted, cycles, last_accept_cycle - first_accept_cycle, ray_held_cycles));
    $display("FIGURE walker_rate %0.3f", rate);
    $display("FIGURE cycles %0d", cycles);
    if (rate < WALKER_RATE_MARGIN)
      fail($sformatf("walker rate %0.3f is under %0.2f (limit %0.2f plus margin)", rate, WALKER_RATE_MARGIN,
                     WALKER_RATE_LIMIT));
    if (num_walkers == 8 && (rate < WALKER_RATE_MODEL - WALKER_RATE_TOLERANCE
                             || rate > WALKER_RATE_MODEL + WALKER_RATE_TOLERANCE))
      fail($sformatf("walker rate %0.3f is more than %0.3f from the spine cycle model's %0.3f", rate,
                     WALKER_RATE_TOLERANCE, WALKER_RATE_MODEL));
    check_counters("workload");
  endtask

  //
  // Uncontended latency and read-to-write spacing
  //

  // Cycle of the write-back of one cell, or -1
  function automatic longint write_cycle(int x, int y);
    foreach (ogu_tb_pkg::access_log[i])
      if (ogu_tb_pkg::access_log[i].write && ogu_tb_pkg::access_log[i].id == macro_of(x, y)
          && ogu_tb_pkg::access_log[i].row == y && ogu_tb_pkg::access_log[i].mask[16 * (x / 32) +: 16] != '0)
        return ogu_tb_pkg::access_log[i].cycle;
    return -1;
  endfunction

  // Two updates for one slice in one cycle, from walkers next to each other, take both lanes with no contention, so
  // each must be written exactly the uncontended latency after its walker. A single cell on the walker ahead of the
  // pair first moves the slice's rotating priority past it, so the later walker of the pair gets the second grant.
  // Three walkers a case and eight cases a slice give every walker the second grant on every slice.
  task automatic two_grants();
    int x [4];
    int y;
    int bank;
    int index [4];
    longint ray_taken [4];
    longint expected;
    longint written;
    for (int slice = 0; slice < 4; slice++)
      for (int turn = 0; turn < 8; turn++) begin
        y = 80 + 8 * slice + turn;
        bank = (3 * turn + slice) % 8;
        x[0] = cell_in_bank(slice, (bank + 6) % 8, y, 3);
        x[2] = cell_in_bank(slice, bank, y, 1);
        x[1] = x[2] - 1;
        x[3] = cell_in_bank(slice, (bank + 3) % 8, y, 2);
        index = '{0, 0, 1, 0};
        ogu_tb_pkg::access_log.delete();
        accept_cycles.delete();
        send_ray(make_ray(x[0], y, x[0], y, 1'b1, 1'b0, 3));
        wait_rays_taken(200);
        clk_cycles(30);
        send_ray(make_ray(x[1], y, x[2], y, 1'b0, 1'b0, 3));
        send_ray(make_ray(x[3], y, x[3], y, 1'b1, 1'b0, 3));
        wait_rays_taken(200);
        clk_cycles(30);
        ray_taken = '{accept_cycles[0], accept_cycles[1], accept_cycles[1], accept_cycles[2]};
        if (accept_cycles.size() != 3 || ray_taken[3] != ray_taken[1] + 1) begin
          fail($sformatf("two grants: slice %0d turn %0d rays not taken on consecutive cycles", slice, turn));
          continue;
        end
        for (int update = 0; update < 4; update++) begin
          expected = ray_taken[update] + RAY_TO_WALKER_CYCLES + index[update] + WALKER_TO_WRITE_CYCLES;
          written = write_cycle(x[update], y);
          if (written != expected)
            fail($sformatf("two grants: slice %0d turn %0d cell (%0d,%0d) written at cycle %0d, expected %0d", slice,
                           turn, x[update], y, written, expected));
        end
      end
    note("two grants: 32 pairs of updates for one slice in one cycle checked");
  endtask

  task automatic test_latency();
    int latency;
    int worst;
    longint accepted;
    longint written;
    int target;
    int x0;
    int y0;
    worst = 0;
    ogu_tb_pkg::pairing_check = 1'b1;
    ogu_tb_pkg::keep_log = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      clk_cycles(60);
      x0 = 10 + 17 * trial;
      y0 = 20 + 9 * trial;
      ogu_tb_pkg::access_log.delete();
      accept_cycles.delete();
      send_ray(make_ray(x0, y0, x0 + 3, y0 + 1, 1'b0, 1'b0, 3));
      wait_rays_taken(200);
      clk_cycles(40);
      accepted = accept_cycles[0];
      target = macro_of(x0, y0);
      written = -1;
      foreach (ogu_tb_pkg::access_log[i])
        if (written < 0 && ogu_tb_pkg::access_log[i].write && ogu_tb_pkg::access_log[i].id == target
            && ogu_tb_pkg::access_log[i].row == y0
            && ogu_tb_pkg::access_log[i].mask[16 * (x0 / 32) +: 16] != '0)
          written = ogu_tb_pkg::access_log[i].cycle;
      if (written < 0) begin
        fail($sformatf("no write-back of cell (%0d,%0d) within 40 cycles", x0, y0));
        continue;
      end
      latency = int'(written - accepted) - RAY_TO_WALKER_CYCLES;
      note($sformatf("latency: ray taken at %0d, cell (%0d,%0d) written at %0d: %0d cycles after the walker", accepted,
                     x0, y0, written, latency));
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE write_latency %0d", worst);
    if (worst > WRITE_LATENCY_LIMIT)
      fail($sformatf("walker to write-back latency %0d is over %0d", worst, WRITE_LATENCY_LIMIT));
    two_grants();
    ogu_tb_pkg::keep_log = 1'b0;

    send_ray(make_ray(64, 64, 70, 64, 1'b0, 1'b1, 3));
    check_all("latency");
    check_counters("latency");
  endtask

  //
  // Spine filter against slice_busy
  //

  localparam int FILTER_CELLS = 12;
  localparam int FILTER_SCAN = 22;
  localparam int FILTER_END_X = 60;
  localparam int FILTER_PHASE_FIRST = -1;
  localparam int FILTER_PHASES = 5;
  localparam int FILTER_TRIALS = 10;
  localparam int FILTER_BUSY_MIN = 100;
  localparam int FILTER_WAIT_LIMIT = 4000;
  localparam int FILTER_PIPELINE_CYCLES = 40;
  // Walkers of the specification's spine, and the first cell of the fillers, right of every trial's cells
  localparam int FILTER_WALKERS = 8;
  localparam int FILTER_FILLER_X = 96;

  // Core edges, numbered here, with the rays taken and ray_ready at each edge of a filter trial. The top holds
  // ray_ready low from the cycle after a slice is busy, so with the port empty ray_ready sampled low at edge e means
  // that slice_busy was high at edge e - 1.
  longint filter_edge = 0;
  bit filter_watch = 1'b0;
  longint filter_taken [$];
  bit filter_ready [longint];

  always @(posedge clk) begin
    filter_edge++;
    if (filter_watch) begin
      if (ray_valid && ray_ready)
        filter_taken.push_back(filter_edge);
      filter_ready[filter_edge] = ray_ready;
    end
  end

  real filter_sample_phase [4][$];
  int filter_sample_latency [4][$];
  int filter_phases [2][FILTER_WALKERS][FILTER_PHASES];
  longint filter_dropped = 0;

  // Rays walked since the sweep began. Dispatch rotates from the walker after the last one loaded, and every ray of
  // the sweep is sent with all walkers idle, so ray n of the sweep goes to walker (first + n) mod 8, with first the
  // walker that takes the sweep's first ray. The bench can't see which walker that is, so it names walkers by n mod 8;
  // placing the leader on all eight values places it on every walker.
  int filter_walked = 0;
  int filter_fillers = 0;

  // Send CLEAR to one slice, and give the first edge after the ring edge that takes its data flit, with the phase of
  // that ring edge in the clk period. Edge n of the count is at the clock origin plus n - 1 periods.
  task automatic filter_clear_send(int slice, output longint sent, output real phase);
    longint since_origin;
    longint period_ps;
    ogu_tb_pkg::expect_clear();
    for (int id = 0; id < ogu_tb_pkg::NUM_MACROS; id++)
      if (id / 9 != slice)
        for (int row = 0; row < 128; row++)
          ogu_tb_pkg::cleared[id][row] = 1'b1;
    ring_frames.delete();
    filter_taken.delete();
    filter_ready.delete();
    filter_watch = 1'b1;
    ring_send(1'b1, 4 + slice, SLICE_COMMAND, COMMAND_CLEAR);
    ring_idle();
    since_origin = longint'(($realtime - RING_DRIVE_DELAY - ogu_tb_pkg::clock_origin) * 1000.0);
    period_ps = longint'(period_ns * 1000.0);
    sent = since_origin / period_ps + 2;
    phase = real'(since_origin % period_ps) / real'(period_ps);
    if (sent < filter_edge - 1 || sent > filter_edge + 1)
      fail($sformatf("ring: filter sweep counts edge %0d after the CLEAR at edge %0d", sent, filter_edge));
  endtask

  // Edges from the CLEAR's ring edge to the first busy edge, taken from the trial whose ring edge fell nearest in
  // phase. The count steps by one where the ring edge that crosses the request passes a clk edge.
  function automatic int filter_latency(int slice, real phase);
    real nearest;
    int latency;
    nearest = 2.0;
    latency = 0;
    foreach (filter_sample_phase[slice][i]) begin
      real distance;
      distance = phase - filter_sample_phase[slice][i];
      if (distance < 0.0)
        distance = -distance;
      if (distance > 0.5)
        distance = 1.0 - distance;
      if (distance < nearest) begin
        nearest = distance;
        latency = filter_sample_latency[slice][i];
      end
    end
    return latency;
  endfunction

  // Take the CLEAR's reply, wait for the slice to open and the held updates to reach the banks, and give the first
  // and last busy edges seen after the edge named
  task automatic filter_clear_end(int slice, longint after, string name, output longint busy_first,
                                  output longint busy_last);
    frame_t frame;
    bit returned;
    longint low_edge;
    longint high_edge;
    longint position;
    ring_receive(frame, returned);
    if (!returned || !frame.header[14] || frame.header[13])
      fail($sformatf("%s: CLEAR returned header 0x%04x, expected it taken", name, frame.header));
    ogu_ref_pkg::clear_slice(slice);
    reset_record_counts(slice);

    low_edge = -1;
    high_edge = -1;
    position = after + 1;
    while (high_edge < 0 && filter_edge - after < FILTER_WAIT_LIMIT) begin
      @(posedge clk);
      #(CORE_DRIVE_DELAY);
      for (; position <= filter_edge && high_edge < 0; position++) begin
        if (low_edge < 0 && !filter_ready[position])
          low_edge = position;
        else if (low_edge >= 0 && filter_ready[position])
          high_edge = position;
      end
    end
    clk_cycles(FILTER_PIPELINE_CYCLES);
    filter_watch = 1'b0;
    check_cleared(name);

    busy_first = low_edge - 1;
    busy_last = high_edge - 2;
    if (low_edge < 0 || high_edge < 0)
      fail($sformatf("%s: ray_ready did not fall and rise again within %0d cycles of the CLEAR", name,
                     FILTER_WAIT_LIMIT));
    else if (high_edge - low_edge < FILTER_BUSY_MIN)
      fail($sformatf("%s: ray_ready low for only %0d cycles, too short for the clear", name, high_edge - low_edge));
  endtask

  // Bank reads of one trial, each an update that reached a slice, by macro and row
  function automatic void filter_reads(ref int reads [int]);
    reads.delete();
    foreach (ogu_tb_pkg::access_log[i])
      if (!ogu_tb_pkg::access_log[i].write)
        reads[ogu_tb_pkg::access_log[i].id * 128 + ogu_tb_pkg::access_log[i].row]++;
  endfunction

  // A ray of one cell, so that the next ray goes to the next walker. Each filler hits a cell of its own, right of every
  // trial's cells, so the filter never drops one and none of them matches a trial's cell.
  task automatic filter_filler();
    int x;
    int y;
    x = FILTER_FILLER_X + filter_fillers % (128 - FILTER_FILLER_X);
    y = 127 - (filter_fillers / (128 - FILTER_FILLER_X)) % 128;
    send_ray(make_ray(x, y, x, y, 1'b0, 1'b0, FILTER_SCAN));
    filter_fillers++;
    filter_walked++;
    wait_rays_taken(FILTER_WAIT_LIMIT);
    clk_cycles(FILTER_PIPELINE_CYCLES);
  endtask

  // One trial: CLEAR to a slice, and a leader and a follower ray on one row timed so that the slice turns busy a set
  // number of edges before the leader's last filter decision. The follower is taken one cycle after the leader and
  // starts lag - 1 cells further back, so each of its cells meets the leader's same cell lag edges after the leader's
  // decision, in the first place of the history for a lag of 1 and in the second for 2. The leader goes to walker
  // number walker of the sweep (filter_walked mod 8) and the follower to the next.
  task automatic filter_trial(int slice, int lag, int walker, int y, int x1, int offset);
    string name;
    longint sent;
    real phase;
    longint queued;
    longint taken;
    longint busy_first;
    longint busy_last;
    int x0;
    int expected [int];
    int reads [int];
    int late;
    int forwarded;
    int dropped;
    int mismatches;
    x0 = x1 - FILTER_CELLS + 1;
    name = $sformatf("ring: filter sweep slice %0d lag %0d walker %0d row %0d end %0d offset %0d", slice, lag, walker, y,
                     x1, offset);
    if (filter_walked % FILTER_WALKERS != walker)
      fail($sformatf("%s: the leader goes to walker %0d of the sweep", name, filter_walked % FILTER_WALKERS));
    ogu_tb_pkg::access_log.delete();

    // The leader's last decision falls at edge taken + 2 + FILTER_CELLS, with taken two edges after queuing.
    filter_clear_send(slice, sent, phase);
    queued = sent + filter_latency(slice, phase) + offset - FILTER_CELLS - 4;
    if (queued < filter_edge)
      fail($sformatf("%s: the CLEAR reaches the slice too soon to place the rays ahead of it", name));
    while (filter_edge < queued) begin
      @(posedge clk);
      #(CORE_DRIVE_DELAY);
    end
    send_ray(make_ray(x0, y, x1, y, 1'b0, 1'b0, FILTER_SCAN));
    send_ray(make_ray(x0 - lag + 1, y, x1, y, 1'b0, 1'b0, FILTER_SCAN));
    filter_walked += 2;
    filter_clear_end(slice, queued, name, busy_first, busy_last);
    if (busy_first > sent) begin
      filter_sample_phase[slice].push_back(phase);
      filter_sample_latency[slice].push_back(int'(busy_first - sent));
    end
    if (filter_taken.size() != 2 || filter_taken[1] != filter_taken[0] + 1) begin
      fail($sformatf("%s: the two rays were not taken on consecutive cycles", name));
      return;
    end
    taken = filter_taken[0];
    if (busy_first <= taken + 1) begin
      fail($sformatf("%s: slice %0d was busy at edge %0d, before both rays were taken", name, slice, busy_first));
      return;
    end

    // Leader: every cell reaches its slice, since its own previous walker holds nothing on this row.
    late = 0;
    for (int k = 0; k < FILTER_CELLS; k++) begin
      longint decided;
      decided = taken + 3 + k;
      expected[macro_of(x0 + k, y) * 128 + y]++;
      if (slice_of(x0 + k, y) == slice && decided >= busy_first - 1)
        late++;
      if (slice_of(x0 + k, y) == slice && busy_first - decided >= FILTER_PHASE_FIRST
          && busy_first - decided < FILTER_PHASE_FIRST + FILTER_PHASES)
        filter_phases[lag - 1][walker][busy_first - decided - FILTER_PHASE_FIRST]++;
    end

    // The walkers stop once a walker FIFO fills behind the busy slice, at an edge the bench can't see. A second
    // leader cell of that slice would be decided on one side of the stall or the other, so the trial must not have one.
    if (late > 1) begin
      fail($sformatf("%s: %0d leader cells of slice %0d decided after the slice turned busy, at most 1 can be judged",
                     name, late, slice));
      return;
    end

    // Follower: a cell ahead of the leader's start has no copy ahead. A later cell is dropped when the leader's copy
    // was sent to a slice that was not busy from the edge of the leader's decision up to the edge before its own.
    forwarded = 0;
    dropped = 0;
    for (int x = x0 - lag + 1; x <= x1; x++) begin
      longint decided;
      decided = taken + 3 + x - x0;
      if (x < x0 || (slice_of(x, y) == slice && decided >= busy_first - lag + 1 && decided <= busy_last)) begin
        expected[macro_of(x, y) * 128 + y]++;
        forwarded++;
      end
      else begin
        dropped++;
      end
    end
    filter_dropped += dropped;

    // the copies that reached each slice, cell by cell
    filter_reads(reads);
    foreach (expected[key])
      if (!reads.exists(key))
        reads[key] = 0;
    mismatches = 0;
    foreach (reads[key]) begin
      int expect_count;
      int x;
      expect_count = expected.exists(key) ? expected[key] : 0;
      if (reads[key] != expect_count) begin
        x = x0 - lag + 1;
        while (x <= x1 && macro_of(x, y) * 128 + y != key)
          x++;
        mismatches++;
        if (x > x1)
          fail($sformatf("%s: macro %0d row %0d read %0d times, expected %0d", name, key / 128, key % 128, reads[key],
                         expect_count));
        else
          fail($sformatf("%s: cell (%0d,%0d) of slice %0d reached the slice %0d times, expected %0d, %s %0d edges",
                         name, x, y, slice_of(x, y), reads[key], expect_count, "leader's decision to first busy edge",
                         busy_first - (taken + 3 + x - x0)));
      end
    end
    note($sformatf("%s: busy at edges %0d to %0d, leader's last decision %0d, follower sent %0d of %0d, %0d differ",
                   name, busy_first, busy_last, taken + 2 + FILTER_CELLS, forwarded, FILTER_CELLS + lag - 1,
                   mismatches));
  endtask

  // A CLEAR swept across the filter's shift while two walkers follow one row, with the leader on each walker and for
  // both places of the history, until the slice has turned busy before the leader's entry for it is written, as it is
  // written, as it moves to the second place, as it is compared and after. Walker w's trials clear slice w mod 4, so
  // each slice is swept twice. The history's logic is per walker, so a fault in one walker's entry is met only when the
  // leader runs on that walker at the one edge where the fault shows.
  task automatic filter_sweep();
    longint sent;
    real phase;
    longint busy_first;
    longint busy_last;
    logic [15:0] filtered;
    int y;
    ogu_tb_pkg::keep_log = 1'b1;
    filter_dropped = 0;
    filter_walked = 0;
    filter_fillers = 0;
    foreach (filter_phases[lag, walker, place])
      filter_phases[lag][walker][place] = 0;

    // edges from the CLEAR's ring edge to the first busy edge, with no traffic
    for (int slice = 0; slice < 4; slice++) begin
      filter_sample_phase[slice].delete();
      filter_sample_latency[slice].delete();
      filter_clear_send(slice, sent, phase);
      filter_clear_end(slice, sent, $sformatf("ring: filter sweep, CLEAR of slice %0d alone", slice), busy_first,
                       busy_last);
      filter_sample_phase[slice].push_back(phase);
      filter_sample_latency[slice].push_back(int'(busy_first - sent));
      note($sformatf("ring: filter sweep, slice %0d busy %0d edges after the CLEAR at phase %0.3f, for %0d edges", slice,
                     busy_first - sent, phase, busy_last - busy_first + 1));
    end

    // The counter is a snapshot, so it is read twice and the second value kept.
    ring_read(TOP_STATION, TOP_UPDATES_FILTERED, filtered);
    ring_cycles(24);
    ring_read(TOP_STATION, TOP_UPDATES_FILTERED, filtered);

    // Place the cell before the hit in the busy slice, and aim each trial at a busy edge not yet seen against the
    // leader's decision on that cell, on the walker that the leader goes to next. When that walker has seen every edge,
    // or has used its trials, a filler moves the leader on by one walker.
    y = 2;
    for (int lag = 2; lag >= 1; lag--) begin
      int trials [FILTER_WALKERS];
      foreach (trials[walker])
        trials[walker] = 0;
      forever begin
        int walker;
        int slice;
        int target;
        int x1;
        bit left;
        left = 1'b0;
        foreach (trials[w])
          for (int place = FILTER_PHASE_FIRST; place <= lag + 1; place++)
            if (filter_phases[lag - 1][w][place - FILTER_PHASE_FIRST] == 0 && trials[w] < FILTER_TRIALS)
              left = 1'b1;
        if (!left)
          break;
        walker = filter_walked % FILTER_WALKERS;
        target = FILTER_PHASE_FIRST;
        while (target <= lag + 1 && filter_phases[lag - 1][walker][target - FILTER_PHASE_FIRST] != 0)
          target++;
        if (target > lag + 1 || trials[walker] >= FILTER_TRIALS) begin
          filter_filler();
          continue;
        end
        slice = walker % 4;
        x1 = FILTER_END_X;
        while (slice_of(x1 - 1, y) != slice)
          x1++;
        filter_trial(slice, lag, walker, y, x1, 1 - target);
        trials[walker]++;
        y = (y + 3) % 128;
      end
      for (int walker = 0; walker < FILTER_WALKERS; walker++)
        for (int target = FILTER_PHASE_FIRST; target <= lag + 1; target++)
          if (filter_phases[lag - 1][walker][target - FILTER_PHASE_FIRST] == 0)
            fail($sformatf("ring: filter sweep, %0d trials with lag %0d never made slice %0d busy %0d edges after %s %0d",
                           FILTER_TRIALS, lag, walker % 4, target, "the leader's decision on walker", walker));
    end
    note($sformatf("ring: filter sweep, %0d rays walked, %0d of them fillers", filter_walked, filter_fillers));
    check_counter(TOP_STATION, TOP_UPDATES_FILTERED, longint'(filtered) + filter_dropped,
                  "UPDATES_FILTERED after the filter sweep");

    ogu_tb_pkg::keep_log = 1'b0;

    // The grid of the open scan is not defined after a CLEAR under traffic, so every slice is cleared before the check.
    clear_slices();
    send_ray(make_ray(64, 64, 70, 64, 1'b0, 1'b1, FILTER_SCAN));
    check_all("ring: after the filter sweep");
  endtask

  //
  // Random traffic with back-pressure on both ports
  //

  int open_scan = -1;
  int closed_scan = -1;

  // Pick a scan number that neither repeats the open scan nor the scan just closed
  function automatic int next_scan_number();
    int scan;
    do
      scan = $urandom_range(63);
    while (scan == open_scan || scan == closed_scan);
    return scan;
  endfunction

  function automatic logic [71:0] random_ray(int scan, bit first, bit last);
    int kind;
    int x0;
    int y0;
    int x1;
    int y1;
    kind = $urandom_range(99);
    if (kind < 45) begin
      x0 = 64 + $urandom_range(16) - 8;
      y0 = 64 + $urandom_range(16) - 8;
      x1 = $urandom_range(160) - 16;
      y1 = $urandom_range(160) - 16;
    end
    else if (kind < 70) begin
      x0 = 30 + $urandom_range(10);
      y0 = 30 + $urandom_range(10);
      x1 = x0 + $urandom_range(8) - 4;
      y1 = y0 + $urandom_range(8) - 4;
    end
    else if (kind < 85) begin
      y0 = 50 + $urandom_range(1);
      x0 = 8 + 32 * $urandom_range(3) + $urandom_range(1);
      x1 = x0;
      y1 = y0;
    end
    else if (kind < 93) begin
      x0 = $urandom_range(127);
      y0 = $urandom_range(127);
      x1 = ($urandom_range(1) != 0) ? 32767 : -32768;
      y1 = $urandom_range(65535) - 32768;
    end
    else if (kind < 97 && !first && !last) begin
      x0 = ($urandom_range(1) != 0) ? 128 + $urandom_range(200) : -1 - $urandom_range(200);
      y0 = $urandom_range(127);
      x1 = 64;
      y1 = 64;
    end
    else begin
      x0 = $urandom_range(127);
      y0 = $urandom_range(127);
      x1 = $urandom_range(127);
      y1 = $urandom_range(127);
    end
    return make_ray(x0, y0, x1, y1, $urandom_range(5) == 0, last, scan);
  endfunction

  // Queue one scan; it closes by its last ray, or by the next scan's number
  function automatic void queue_scan(int rays, bit close_by_last);
    int scan;
    scan = next_scan_number();
    open_scan = scan;
    for (int ray = 0; ray < rays; ray++)
      send_ray(random_ray(scan, ray == 0, close_by_last && ray == rays - 1));
    if (close_by_last) begin
      closed_scan = scan;
      open_scan = -1;
    end
    else begin
      closed_scan = -1;
    end
  endfunction

  task automatic close_open_scan();
    if (open_scan >= 0) begin
      send_ray(make_ray(64, 64, 64, 64, 1'b0, 1'b1, open_scan));
      closed_scan = open_scan;
      open_scan = -1;
    end
  endtask

  task automatic test_random();
    int rounds;
    void'($urandom(seed));
    ray_gap_percent = (seed == 1) ? 30 : 8;
    chg_ready_percent = (seed == 1) ? 70 : 25;
    ogu_tb_pkg::pairing_check = 1'b1;
    rounds = 3;
    for (int round = 0; round < rounds; round++) begin
      if (round == 1) begin
        check_all("random before the new configuration");
        if (seed == 1) begin
          for (int slice = 0; slice < 4; slice++)
            stage_config(slice, 8'sd5, -8'sd2, 8'sd3);
        end
        else begin
          for (int slice = 0; slice < 4; slice++)
            stage_config(slice, 8'sd1 + 8'(slice), -8'sd4, -8'sd1);
        end
        clear_slices();
      end
      for (int scan = 0; scan < 4; scan++)
        queue_scan(20 + $urandom_range(30), $urandom_range(3) != 0);

      // check once with the pending states of an open scan in the grid
      if (round == 0) begin
        queue_scan(40, 1'b0);
        check_all("random with a scan open");
      end
      close_open_scan();
      note($sformatf("random: round %0d queued", round));
    end
    check_all("random");
    check_counters("random");
  endtask

  //
  // Rays at the limits
  //

  task automatic test_limits();
    logic [15:0] status;
    ogu_tb_pkg::pairing_check = 1'b1;

    // origin outside is dropped, end outside is walked to the edge
    send_ray(make_ray(64, 64, 70, 80, 1'b0, 1'b0, 7));
    send_ray(make_ray(-1, 64, 10, 64, 1'b0, 1'b0, 7));
    send_ray(make_ray(128, 5, 100, 5, 1'b0, 1'b0, 7));
    send_ray(make_ray(64, -1, 64, 10, 1'b0, 1'b0, 7));
    send_ray(make_ray(64, 128, 64, 100, 1'b0, 1'b0, 7));
    send_ray(make_ray(-32768, 32767, 1, 1, 1'b0, 1'b0, 7));
    send_ray(make_ray(120, 64, 200, 64, 1'b0, 1'b0, 7));
    send_ray(make_ray(5, 5, -32768, -32768, 1'b0, 1'b0, 7));
    send_ray(make_ray(64, 64, 32767, 100, 1'b0, 1'b0, 7));
    send_ray(make_ray(64, 64, 100, -32768, 1'b0, 1'b0, 7));
    send_ray(make_ray(0, 0, -5, 3, 1'b0, 1'b0, 7));
    send_ray(make_ray(127, 127, 300, 129, 1'b0, 1'b0, 7));
    send_ray(make_ray(0, 127, 0, -1, 1'b0, 1'b0, 7));

    // zero length and the max-range flag
    send_ray(make_ray(30, 40, 30, 40, 1'b0, 1'b0, 7));
    send_ray(make_ray(31, 40, 31, 40, 1'b1, 1'b0, 7));
    send_ray(make_ray(0, 0, 127, 127, 1'b1, 1'b0, 7));
    send_ray(make_ray(127, 0, 0, 127, 1'b0, 1'b0, 7));

    // dropped ray with last closes the scan
    send_ray(make_ray(-5, -5, 3, 3, 1'b0, 1'b1, 7));
    check_all("limits: window edges");

    // reuse of the closed scan number is dropped and flagged
    send_ray(make_ray(10, 10, 12, 10, 1'b0, 1'b0, 7));
    check_all("limits: reuse");
    ring_read(TOP_STATION, TOP_STATUS, status);
    if (!status[2] || status[1])
      fail($sformatf("top STATUS 0x%04x after a reused scan number: SCAN_REUSE must be set and SCAN_OPEN clear", status));

    // a reused number with last set is ignored entirely: no close, and no scan opens
    send_ray(make_ray(12, 10, 14, 10, 1'b1, 1'b1, 7));
    send_ray(make_ray(-3, 10, 14, 10, 1'b0, 1'b1, 7));
    check_all("limits: reuse with last");
    ring_read(TOP_STATION, TOP_STATUS, status);
    if (status[1])
      fail($sformatf("top STATUS 0x%04x after reused rays with last: SCAN_OPEN must be clear", status));
    check_counters("limits: reuse with last");

    // a ray with its origin outside closes the open scan by its number, opens its own, and closes it by last
    send_ray(make_ray(16, 10, 18, 10, 1'b0, 1'b0, 8));
    send_ray(make_ray(200, 10, 18, 10, 1'b0, 1'b0, 9));
    check_all("limits: origin outside opens a scan");
    check_cell(16, 10, {-8'sd3, 6'd8, 2'd0}, "limits: implicit close by a ray with its origin outside");
    ring_read(TOP_STATION, TOP_STATUS, status);
    if (!status[1])
      fail($sformatf("top STATUS 0x%04x with scan 9 opened by a ray outside: SCAN_OPEN must be set", status));
    send_ray(make_ray(10, -7, 18, 10, 1'b0, 1'b1, 9));
    send_ray(make_ray(20, 10, 22, 10, 1'b0, 1'b0, 9));
    check_all("limits: empty scan closed by a ray outside");
    ring_read(TOP_STATION, TOP_STATUS, status);
    if (status[1])
      fail($sformatf("top STATUS 0x%04x after the empty scan 9 closed: SCAN_OPEN must be clear", status));
    check_counters("limits: empty scan");

    // implicit close by a new number, and the open flag
    send_ray(make_ray(10, 10, 20, 10, 1'b0, 1'b0, 8));
    send_ray(make_ray(10, 10, 20, 10, 1'b0, 1'b0, 8));
    send_ray(make_ray(10, 10, 10, 20, 1'b0, 1'b0, 9));
    check_all("limits: implicit close");
    ring_read(TOP_STATION, TOP_STATUS, status);
    if (!status[1])
      fail($sformatf("top STATUS 0x%04x with scan 9 open: SCAN_OPEN must be set", status));
    send_ray(make_ray(10, 10, 10, 25, 1'b0, 1'b1, 9));

    // wrap of the scan number
    send_ray(make_ray(40, 40, 44, 44, 1'b0, 1'b1, 63));
    send_ray(make_ray(40, 40, 44, 44, 1'b0, 1'b1, 0));
    check_all("limits: scan numbers");
    check_counters("limits: scan numbers");
    ring_write(TOP_STATION, TOP_CONTROL, 16'h0003);
    ring_cycles(CORE_WRITE_SPACING);
    ogu_ref_pkg::rays_taken = 0;
    ogu_ref_pkg::rays_dropped = 0;
    ogu_ref_pkg::updates_emitted = 0;
    ogu_ref_pkg::scans_closed = 0;
    records_seen = 0;
    slice_counters_valid = 1'b0;
    check_register(TOP_STATION, TOP_STATUS, 16'h0000, 16'h000e, "top STATUS after CLEAR_COUNTERS");
    check_register(TOP_STATION, TOP_CONTROL, 16'h0001, 16'hffff, "top CONTROL after CLEAR_COUNTERS");
    check_counters("limits: counters cleared");

    // saturation both ways with large increments
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd100, -8'sd100, 8'sd0);
    clear_slices();
    for (int scan = 0; scan < 4; scan++)
      send_ray(make_ray(50, 60, 53, 60, 1'b0, 1'b1, 10 + scan));
    check_all("limits: saturation up");
    for (int scan = 0; scan < 5; scan++)
      send_ray(make_ray(50, 60, 60, 60, 1'b1, 1'b1, 20 + scan));
    check_all("limits: saturation down");

    // the extreme increments and thresholds
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd127, -8'sd128, (slice < 2) ? 8'sd127 : -8'sd128);
    clear_slices();
    for (int scan = 0; scan < 6; scan++) begin
      send_ray(make_ray(20, 20, 30, 24, scan % 2 == 1, 1'b1, 30 + scan));
      send_ray(make_ray(21, 90, 24, 80, scan % 3 == 1, 1'b1, 40 + scan));
    end
    check_all("limits: extreme configuration");
  endtask

  //
  // Resets
  //

  task automatic traffic_burst(int scans);
    for (int scan = 0; scan < scans; scan++)
      queue_scan(12 + $urandom_range(12), 1'b1);
  endtask

  // Staged writes of odd and even counts ahead of a core reset
  task automatic stage_writes(int count);
    for (int write = 0; write < count; write++)
      for (int slice = 0; slice < 4; slice++)
        stage_config(slice, 8'sd2 + 8'(write), -8'sd1 - 8'(write), 8'sd4 + 8'(slice));
  endtask

  task automatic reset_mid_traffic(bit core, bit ring, int extra_cycles, string what);
    open_scan = -1;
    closed_scan = -1;
    traffic_burst(3);
    clk_cycles(150 + $urandom_range(400));
    note($sformatf("resets: %s", what));
    fork
      if (core)
        core_reset(CORE_RESET_CYCLES + extra_cycles);
      if (ring)
        ring_reset(RING_RESET_CYCLES + extra_cycles);
    join
    if (ring) begin
      ring_cycles(RING_WAKE_CYCLES - 2);
      check_register(TOP_STATION, TOP_ID, 16'h4f00, 16'hff00, "first frame after the ring reset");
    end
    if (core) begin
      slice_counters_valid = 1'b1;
      wait_ray_ready(4000);
      check_cleared(what);
    end
    open_scan = -1;
    closed_scan = -1;
    traffic_burst(1);
    check_all(what);
  endtask

  task automatic test_resets();
    logic [15:0] data;
    bit taken;
    bit refused;
    longint released;
    frame_t frame;
    bit returned;
    int command_edge;
    int returned_before;
    ogu_tb_pkg::pairing_check = 1'b1;
    void'($urandom(seed + 100));
    ray_gap_percent = 20;
    chg_ready_percent = 60;

    // core reset alone after an odd and an even count of staged writes
    stage_writes(3);
    reset_mid_traffic(1'b1, 1'b0, 0, "core reset alone after three staged writes");
    stage_writes(2);
    reset_mid_traffic(1'b1, 1'b0, 0, "core reset alone after two staged writes");
    check_counters("core reset");

    // ring reset alone returns the staged registers to their defaults
    reset_mid_traffic(1'b0, 1'b1, 0, "ring reset alone");
    check_register(4, SLICE_HIT_INC, 16'h0007, 16'h00ff, "slice 0 HIT_INC after ring reset");
    check_register(5, SLICE_FREE_INC, 16'h00fd, 16'h00ff, "slice 1 FREE_INC after ring reset");
    check_register(7, SLICE_THRESHOLD, 16'h0008, 16'h00ff, "slice 3 THRESHOLD after ring reset");
    reset_mid_traffic(1'b1, 1'b1, 0, "both resets together");
    reset_mid_traffic(1'b1, 1'b0, $urandom_range(20), "core reset from a random start");

    // a ray offered during the reset is taken after it
    wait_quiet();
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        clk_cycles(RESET_GRACE_CYCLES);
        send_ray(make_ray(70, 70, 75, 71, 1'b0, 1'b1, 44));
      end
    join
    released = now();
    wait_rays_taken(4000);
    if (accept_cycles.size() == 0 || accept_cycles[$] < released)
      fail($sformatf("ray offered during the reset was not taken after it (released at %0d, last ray taken at %0d)",
                     released, accept_cycles[$]));
    check_all("ray offered during a core reset");

    // writes to core-side registers are refused while the core is in reset
    wait_quiet();
    fork
      core_reset(400);
      begin
        ring_cycles(3);
        ring_access(1'b1, TOP_STATION, TOP_CONTROL, 16'h0001, data, taken, refused);
        if (!taken || !refused)
          fail($sformatf("CONTROL write during core reset: A %0d E %0d, expected a refusal", taken, refused));
        ring_access(1'b1, 4, SLICE_COMMAND, COMMAND_CLEAR, data, taken, refused);
        if (!taken || !refused)
          fail($sformatf("COMMAND write during core reset: A %0d E %0d, expected a refusal", taken, refused));
        ring_read(4, SLICE_STATUS, data);
        if (!data[4] || !data[0])
          fail($sformatf("slice 0 STATUS 0x%04x during core reset: BUSY and REFUSED expected", data));
        ring_read(TOP_STATION, TOP_STATUS, data);
        if (!data[3] || !data[0])
          fail($sformatf("top STATUS 0x%04x during core reset: CORE_BUSY and REFUSED expected", data));
      end
    join
    wait_ray_ready(4000);

    // a frame sent during a ring reset is not taken
    fork
      ring_reset(RING_RESET_CYCLES + 2);
      begin
        ring_cycles(1);
        ring_send(1'b1, 4, SLICE_HIT_INC, 16'h0033);
        ring_idle();
      end
    join
    ring_cycles(RING_WAKE_CYCLES - 2);
    if (ring_frames.size() != 0)
      fail("a frame sent during the ring reset came back");
    check_register(4, SLICE_HIT_INC, 16'h0007, 16'h00ff, "slice 0 HIT_INC after a write during ring reset");

    // resets swept over the cycles of a COMMAND handshake
    for (int offset = 0; offset < 12; offset++)
      for (int kind = 0; kind < 2; kind++) begin
        wait_quiet();
        ring_frames.delete();
        ring_send(1'b1, 5, SLICE_COMMAND, COMMAND_CLEAR);
        command_edge = sent_header_edge[$];
        returned_before = ring_frames_returned;
        ring_idle();
        clk_cycles(offset * 11 + $urandom_range(10));
        if (kind == 0) begin
          core_reset(CORE_RESET_CYCLES);

          // Take the COMMAND's reply. The header passed the station before the reset fell, so it was taken.
          ring_receive(frame, returned);
          if (!returned)
            fail($sformatf("COMMAND %0d cycles ahead of a core reset did not return", offset * 11));
          else if (frame.header != 16'hd404)
            fail($sformatf("COMMAND %0d cycles ahead of a core reset returned header 0x%04x, expected 0xd404",
                           offset * 11, frame.header));
          check_return(frame, returned, command_edge);
          wait_ray_ready(4000);
        end
        else begin
          ring_reset(RING_RESET_CYCLES);
          ring_cycles(RING_WAKE_CYCLES);

          // The reply returns whole when its data flit is sampled before the ring reset, and is lost otherwise
          if (command_edge + RING_RETURN_EDGES + 1 < ring_reset_edge) begin
            if (ring_frames_returned != returned_before + 1)
              fail($sformatf("COMMAND ahead of a ring reset %0d edges later: %0d frames returned, expected 1",
                             ring_reset_edge - command_edge, ring_frames_returned - returned_before));
            else if (ring_frame_last.header != 16'hd404)
              fail($sformatf("COMMAND ahead of a ring reset returned header 0x%04x, expected 0xd404",
                             ring_frame_last.header));
            check_return(ring_frame_last, 1'b1, command_edge);
          end
          else if (ring_frames_returned != returned_before) begin
            fail($sformatf("COMMAND cut by a ring reset %0d edges later: %0d frames returned, expected none",
                           ring_reset_edge - command_edge, ring_frames_returned - returned_before));
          end
          ring_frames.delete();
        end
        wait_slices_idle(4000);
        ring_cycles(CORE_WRITE_SPACING);
        reset_record_counts(1);
        ogu_ref_pkg::clear_slice(1);
        ring_write(5, SLICE_COMMAND, COMMAND_CLEAR);
        ring_cycles(CORE_WRITE_SPACING);
        wait_slices_idle(4000);
        wait_ray_ready(4000);
        send_ray(make_ray(60, 61, 68, 69, 1'b0, 1'b1, 50 + offset));
      end
    check_all("resets across a COMMAND handshake");
  endtask

  //
  // Accesses in the first cycles after a reset
  //

  localparam int TAKEN = 0;
  localparam int REFUSED = 1;
  localparam int DROPPED = 2;
  localparam int FRAME_RETURN_CYCLES = 14;
  localparam int SECOND_CLEAR_WAIT = 600;

  // Assert the chosen resets after a ring edge and release them together, after a ring edge or a clk edge
  task automatic pulse_resets(bit core, bit ring, bit at_clk_edge);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    if (core) begin
      rst_n = 1'b0;
      ogu_tb_pkg::expect_clear();
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b0;
    end

    // Hold a core reset for five ring cycles, the first whole count that covers its 48 clk cycles.
    ring_cycles(core ? RING_RESET_CYCLES + 1 : RING_RESET_CYCLES);
    if (at_clk_edge) begin
      @(posedge clk);
      #(CORE_DRIVE_DELAY);
    end
    else begin
      #(RING_DRIVE_DELAY);
    end

    if (ring) begin
      ring_rst_n = 1'b1;
      ogu_ref_pkg::reset_ring();
    end
    if (core) begin
      rst_n = 1'b1;
      after_core_reset();
      slice_counters_valid = 1'b1;
    end
  endtask

  function automatic string reset_name(bit core, bit ring);
    if (core && ring)
      return "both resets";
    return core ? "rst_n alone" : "ring_rst_n alone";
  endfunction

  // The stations are held up to ring cycle 3, and in cycle 4 their copy of the core status still reads busy.
  function automatic int window_outcome(bit core, bit ring, bit core_side, int cycle);
    if (ring && cycle <= 3)
      return DROPPED;
    if (core_side && (core || cycle == 4))
      return REFUSED;
    return TAKEN;
  endfunction

  // Send a frame whose header is sampled at the given ring edge after the release
  task automatic window_frame(int cycle, logic [15:0] header, logic [15:0] value);
    ring_flits.delete();
    repeat (cycle - 1) begin
      @(posedge ring_clk);
      #(RING_DRIVE_DELAY);
    end
    ring_in_valid = 1'b1;
    ring_in_data = header;
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = value;
  endtask

  // Wait for the ring to empty, then frame the returned flits afresh
  task automatic window_collect();
    ring_idle();
    ring_cycles(FRAME_RETURN_CYCLES);
    ring_frames.delete();
    ring_have_header = 1'b0;
  endtask

  function automatic string flit_list();
    string text;
    text = "";
    foreach (ring_flits[i])
      text = {text, $sformatf(" 0x%04x", ring_flits[i])};
    return (text == "") ? " none" : text;
  endfunction

  function automatic void check_flits(string what, logic [15:0] expected [$]);
    bit same;
    string wanted;
    same = ring_flits.size() == expected.size();
    wanted = "";
    foreach (expected[i]) begin
      wanted = {wanted, $sformatf(" 0x%04x", expected[i])};
      if (same && ring_flits[i] != expected[i])
        same = 1'b0;
    end
    if (!same)
      fail($sformatf("%s: ring returned%s, expected%s", what, flit_list(), (wanted == "") ? " none" : wanted));
  endfunction

  // One frame in one cycle of the window: 0 reads the top ID, 1 writes slice 0 HIT_INC (staged), 2 writes 0 to top
  // CONTROL and 3 writes slice 1 COMMAND (both core side)
  task automatic window_case(bit core, bit ring, int cycle, int frame, logic [15:0] id);
    string names [4] = '{"ID read", "HIT_INC write", "CONTROL write", "COMMAND write"};
    string what;
    bit write;
    int station;
    int address;
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] expected [$];
    int outcome;
    longint writes;
    string returned;
    string verdict;
    write = frame != 0;
    case (frame)
      0: begin
        station = TOP_STATION;
        address = TOP_ID;
        value = '0;
      end
      1: begin
        station = 4;
        address = SLICE_HIT_INC;
        value = 16'h0040 + 16'(cycle);
      end
      2: begin
        station = TOP_STATION;
        address = TOP_CONTROL;
        value = 16'h0000;
      end
      default: begin
        station = 5;
        address = SLICE_COMMAND;
        value = COMMAND_CLEAR;
      end
    endcase
    outcome = window_outcome(core, ring, frame >= 2, cycle);
    what = $sformatf("%s, %s in ring cycle %0d", reset_name(core, ring), names[frame], cycle);

    // send the frame and judge what returns
    pulse_resets(core, ring, 1'b0);
    window_frame(cycle, {write, 2'b00, 3'(station), 10'(address)}, value);
    window_collect();
    if (outcome != DROPPED) begin
      expected.push_back({write, 1'b1, outcome == REFUSED, 3'(station), 10'(address)});
      expected.push_back(write ? value : id);
    end
    check_flits(what, expected);
    returned = flit_list();
    if (core) begin
      wait_ray_ready(4000);
      check_cleared(what);
    end

    // read the outcome back
    case (frame)
      1: begin
        if (outcome == TAKEN)
          ogu_ref_pkg::staged_hit_inc[0] = value[7:0];
        check_register(4, SLICE_HIT_INC, (outcome == TAKEN) ? value : 16'h0007, 16'h00ff, what);
      end
      2: begin
        check_register(TOP_STATION, TOP_CONTROL, (outcome == TAKEN) ? 16'h0000 : 16'h0001, 16'hffff, what);
        ring_read(TOP_STATION, TOP_STATUS, status);
        if (status[3] != (outcome == REFUSED))
          fail($sformatf("%s: top STATUS 0x%04x, REFUSED must be %0d", what, status, outcome == REFUSED));
        if (outcome == TAKEN) begin
          ring_cycles(CORE_WRITE_SPACING);
          core_write(TOP_STATION, TOP_CONTROL, 16'h0001);
        end
      end
      3: begin
        writes = ogu_tb_pkg::write_count[9];
        ring_read(5, SLICE_STATUS, status);
        if (status[4] != (outcome == REFUSED))
          fail($sformatf("%s: slice 1 STATUS 0x%04x, REFUSED must be %0d", what, status, outcome == REFUSED));
        clk_cycles(SECOND_CLEAR_WAIT);
        if (ogu_tb_pkg::write_count[9] != writes)
          fail($sformatf("%s: slice 1 ran a clear after it opened", what));
      end
      default: begin
      end
    endcase
    if (outcome == TAKEN)
      verdict = "taken";
    else if (outcome == REFUSED)
      verdict = "refused";
    else
      verdict = "dropped";
    note($sformatf("reset edge: %s: %s, ring returned%s", what, verdict, returned));
  endtask

  // A ray first offered in the clk cycle in which the resets rise must be taken once the block is open
  task automatic ray_after_release(bit core, bit ring, int scan);
    string what;
    longint released;
    what = $sformatf("%s, ray offered in the first clk cycle", reset_name(core, ring));
    wait_quiet();
    accept_cycles.delete();
    pulse_resets(core, ring, 1'b1);
    ray_data = make_ray(20, 30, 27, 34, 1'b0, 1'b1, scan);
    ray_valid = 1'b1;
    released = now();
    @(posedge clk);
    #(CORE_DRIVE_DELAY);
    if (!core && accept_cycles.size() != 1)
      fail($sformatf("%s: ray not taken at the first clk edge with the core running", what));

    // Keep the ring idle for the wake-up time, because the checks below read registers.
    if (ring)
      ring_cycles(RING_WAKE_CYCLES);
    wait_rays_taken(4000);
    if (accept_cycles.size() != 1)
      fail($sformatf("%s: %0d rays taken, expected 1", what, accept_cycles.size()));
    else
      note($sformatf("reset edge: %s: taken %0d cycles after the release", what, accept_cycles[0] - released));
    if (core)
      check_cleared(what);

    // a second hit on the end cell crosses the threshold and gives a record
    send_ray(make_ray(20, 30, 27, 34, 1'b0, 1'b1, scan + 1));
    check_all(what);
  endtask

  // A frame in the third ring cycle is dropped whole, and the frame right behind it is answered
  task automatic frame_behind_cut();
    logic [15:0] expected [$];
    pulse_resets(1'b0, 1'b1, 1'b0);
    window_frame(3, {1'b0, 2'b00, 3'd0, 10'(TOP_ID)}, 16'h0000);
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = {1'b0, 2'b00, 3'd4, 10'(SLICE_ID)};
    @(posedge ring_clk);
    #(RING_DRIVE_DELAY);
    ring_in_data = 16'h0000;
    window_collect();
    expected.push_back({1'b0, 1'b1, 1'b0, 3'd4, 10'(SLICE_ID)});
    expected.push_back(16'h5300);
    check_flits("ring_rst_n alone, slice 0 ID read right behind a frame in ring cycle 3", expected);
    note($sformatf("reset edge: frame in ring cycle 3 with a read behind it, ring returned%s", flit_list()));
  endtask

  task automatic test_reset_edge();
    logic [15:0] id;
    ogu_tb_pkg::pairing_check = 1'b1;
    ring_read(TOP_STATION, TOP_ID, id);

    // ring frames in each cycle of the window
    for (int cycle = 1; cycle <= RING_WAKE_CYCLES; cycle++) begin
      window_case(1'b0, 1'b1, cycle, 1, id);
      window_case(1'b0, 1'b1, cycle, 2, id);
      window_case(1'b1, 1'b1, cycle, 0, id);
      window_case(1'b1, 1'b1, cycle, 2, id);
      window_case(1'b1, 1'b0, cycle, 0, id);
      window_case(1'b1, 1'b0, cycle, 2, id);
    end
    window_case(1'b1, 1'b0, 1, 3, id);
    window_case(1'b0, 1'b1, 1, 3, id);
    window_case(1'b1, 1'b1, 1, 3, id);
    frame_behind_cut();

    // rays in the first clk cycle
    ray_after_release(1'b0, 1'b1, 30);
    ray_after_release(1'b1, 1'b1, 32);
    ray_after_release(1'b1, 1'b0, 34);
    check_counters("reset edge");
  endtask

  //
  // Ring register access
  //

  // A COMMAND value other than CLEAR or BIST must change nothing and be flagged, by E or by STATUS.REFUSED
  task automatic bad_command(logic [15:0] value);
    logic [15:0] data;
    logic [15:0] status;
    bit taken;
    bit refused;
    longint writes;
    writes = ogu_tb_pkg::write_count[18];
    ring_access(1'b1, 6, SLICE_COMMAND, value, data, taken, refused);
    ring_cycles(CORE_WRITE_SPACING);
    ring_read(6, SLICE_STATUS, status);
    if (!taken || (!refused && !status[4]))
      fail($sformatf("COMMAND value 0x%04x: A %0d E %0d STATUS 0x%04x, expected E or STATUS.REFUSED", value, taken,
                     refused, status));
    if (status[0] || ogu_tb_pkg::write_count[18] != writes)
      fail($sformatf("COMMAND value 0x%04x started a clear or BIST", value));
  endtask

  task automatic test_ring();
    logic [15:0] data;
    frame_t first;
    frame_t second;
    bit returned;
    ogu_tb_pkg::pairing_check = 1'b1;

    // reset values of every register
    check_register(TOP_STATION, TOP_ID, 16'h4f00, 16'hff00, "top ID");
    check_register(TOP_STATION, TOP_CONTROL, 16'h0001, 16'hffff, "top CONTROL");
    check_register(TOP_STATION, TOP_STATUS, 16'h0000, 16'h000f, "top STATUS");
    for (int address = TOP_RAYS_ACCEPTED; address <= TOP_SCANS_CLOSED; address++)
      check_register(TOP_STATION, address, 16'h0000, 16'hffff, $sformatf("top counter 0x%03x", address));
    for (int slice = 0; slice < 4; slice++) begin
      check_register(4 + slice, SLICE_ID, 16'h5300 + 16'(slice), 16'hffff, $sformatf("slice %0d ID", slice));
      check_register(4 + slice, SLICE_HIT_INC, 16'h0007, 16'h00ff, $sformatf("slice %0d HIT_INC", slice));
      check_register(4 + slice, SLICE_FREE_INC, 16'h00fd, 16'h00ff, $sformatf("slice %0d FREE_INC", slice));
      check_register(4 + slice, SLICE_THRESHOLD, 16'h0008, 16'h00ff, $sformatf("slice %0d THRESHOLD", slice));
      check_register(4 + slice, SLICE_COMMAND, 16'h0000, 16'hffff, $sformatf("slice %0d COMMAND", slice));
      check_register(4 + slice, SLICE_STATUS, 16'h0002, 16'h001f, $sformatf("slice %0d STATUS", slice));
      check_register(4 + slice, SLICE_BIST_ADDR, 16'h0000, 16'hffff, $sformatf("slice %0d BIST_ADDR", slice));
      check_register(4 + slice, SLICE_BIST_BIT, 16'h0000, 16'hffff, $sformatf("slice %0d BIST_BIT", slice));
      check_register(4 + slice, SLICE_UPDATES_IN, 16'h0000, 16'hffff, $sformatf("slice %0d UPDATES_IN", slice));
      check_register(4 + slice, SLICE_RECORDS_OUT, 16'h0000, 16'hffff, $sformatf("slice %0d RECORDS_OUT", slice));
    end

    // read-only, unmapped and absent stations
    ring_expect(1'b1, TOP_STATION, TOP_ID, 16'h1234, 1'b1, 1'b1, "write to top ID");
    ring_expect(1'b1, TOP_STATION, TOP_RAYS_DROPPED, 16'h1234, 1'b1, 1'b1, "write to RAYS_DROPPED");
    ring_expect(1'b0, TOP_STATION, 10'h009, '0, 1'b1, 1'b1, "read of unmapped top 0x009");
    ring_expect(1'b0, TOP_STATION, 10'h3ff, '0, 1'b1, 1'b1, "read of unmapped top 0x3ff");
    ring_expect(1'b1, TOP_STATION, 10'h201, 16'h0000, 1'b1, 1'b1, "write to unmapped top 0x201");
    for (int slice = 0; slice < 4; slice++) begin
      ring_expect(1'b1, 4 + slice, SLICE_STATUS, 16'h0000, 1'b1, 1'b1, $sformatf("write to slice %0d STATUS", slice));
      ring_expect(1'b0, 4 + slice, 10'h00a, '0, 1'b1, 1'b1, $sformatf("read of unmapped slice %0d 0x00a", slice));
      ring_expect(1'b1, 4 + slice, SLICE_BIST_BIT, 16'h0001, 1'b1, 1'b1, $sformatf("write to slice %0d BIST_BIT", slice));
    end
    for (int station = 1; station < 4; station++)
      ring_expect(1'b0, station, TOP_ID, '0, 1'b0, 1'b0, $sformatf("read of absent station %0d", station));
    bad_command(16'h0003);
    bad_command(16'h0000);
    bad_command(16'h8001);

    // staged registers read back
    for (int slice = 0; slice < 4; slice++) begin
      ring_write(4 + slice, SLICE_HIT_INC, 16'h00a5 + 16'(slice));
      check_register(4 + slice, SLICE_HIT_INC, 16'h00a5 + 16'(slice), 16'h00ff, "HIT_INC read back");
      ring_write(4 + slice, SLICE_HIT_INC, 16'h0007);
    end

    // a second core-side write within the handshake is refused
    ring_frames.delete();
    ring_send(1'b1, TOP_STATION, TOP_CONTROL, 16'h0001);
    ring_send(1'b1, TOP_STATION, TOP_CONTROL, 16'h0000);
    ring_idle();
    ring_receive(first, returned);
    ring_receive(second, returned);
    if (!returned || first.header[14:13] != 2'b10 || second.header[14:13] != 2'b11)
      fail($sformatf("back-to-back CONTROL writes returned headers 0x%04x and 0x%04x: the second must be refused",
                     first.header, second.header));
    ring_cycles(CORE_WRITE_SPACING);
    check_register(TOP_STATION, TOP_STATUS, 16'h0008, 16'h0008, "top STATUS.REFUSED after the refusal");
    check_register(TOP_STATION, TOP_CONTROL, 16'h0001, 16'h0001, "top CONTROL after the refused write");
    ring_frames.delete();
    ring_send(1'b1, 7, SLICE_COMMAND, COMMAND_CLEAR);
    ring_send(1'b1, 7, SLICE_COMMAND, COMMAND_CLEAR);
    ring_idle();
    ring_receive(first, returned);
    ring_receive(second, returned);
    if (!returned || first.header[14:13] != 2'b10 || second.header[14:13] != 2'b11)
      fail($sformatf("back-to-back COMMAND writes returned headers 0x%04x and 0x%04x: the second must be refused",
                     first.header, second.header));
    reset_record_counts(3);
    ogu_ref_pkg::clear_slice(3);
    ring_cycles(CORE_WRITE_SPACING);
    wait_slices_idle(4000);
    check_register(7, SLICE_STATUS, 16'h0010, 16'h0010, "slice 3 STATUS.REFUSED after the refusal");
    core_write(7, SLICE_COMMAND, COMMAND_CLEAR);
    reset_record_counts(3);
    ogu_ref_pkg::clear_slice(3);
    wait_slices_idle(4000);
    check_register(7, SLICE_STATUS, 16'h0000, 16'h0010, "slice 3 STATUS.REFUSED after an accepted write");

    // core-side writes whose headers are the stated spacing apart are both taken
    ring_frames.delete();
    ring_send(1'b1, TOP_STATION, TOP_CONTROL, 16'h0001);
    ring_idle();
    ring_cycles(CORE_WRITE_SPACING - 3);
    ring_send(1'b1, TOP_STATION, TOP_CONTROL, 16'h0001);
    ring_idle();
    ring_receive(first, returned);
    ring_receive(second, returned);
    if (!returned || first.header[14:13] != 2'b10 || second.header[14:13] != 2'b10)
      fail($sformatf("CONTROL writes %0d ring cycles apart returned headers 0x%04x and 0x%04x: both must be taken",
                     CORE_WRITE_SPACING, first.header, second.header));
    ring_cycles(CORE_WRITE_SPACING);

    // RAY_ENABLE holds the ray port
    core_write(TOP_STATION, TOP_CONTROL, 16'h0000);
    send_ray(make_ray(64, 64, 80, 70, 1'b0, 1'b0, 12));
    clk_cycles(200);
    if (!ray_valid || ray_ready)
      fail("ray port took a ray with RAY_ENABLE clear");
    core_write(TOP_STATION, TOP_CONTROL, 16'h0001);
    check_register(TOP_STATION, TOP_STATUS, 16'h0000, 16'h0008, "top STATUS.REFUSED after an accepted write");

    // staged configuration takes effect only at CLEAR
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd9, -8'sd5, 8'sd6);
    send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 12));
    send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 13));
    send_ray(make_ray(64, 64, 20, 91, 1'b0, 1'b1, 14));
    check_all("ring: staged configuration before CLEAR");
    clear_slices();
    send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 15));
    send_ray(make_ray(64, 64, 20, 90, 1'b0, 1'b1, 16));
    send_ray(make_ray(64, 64, 20, 91, 1'b0, 1'b1, 17));
    check_all("ring: staged configuration after CLEAR");
    check_counters("ring");

    // A CLEAR between two frees of one cell in one scan, the second on the walker after the first. The clear must
    // also clear the filter entries of the slice, or the second free is dropped and the cell stays clear.
    send_ray(make_ray(40, 40, 40, 40, 1'b1, 1'b0, 20));
    wait_quiet();
    clear_one_slice(slice_of(40, 40));
    send_ray(make_ray(40, 40, 40, 40, 1'b1, 1'b0, 20));

    // the same with the freed cell one place back in the history, on every walker in turn
    for (int round = 0; round < 8; round++) begin
      send_ray(make_ray(41, 40, 42, 40, 1'b0, 1'b0, 20));
      wait_quiet();
      clear_one_slice(slice_of(41, 40));
      send_ray(make_ray(41, 40, 42, 40, 1'b0, 1'b0, 20));

      // Send a third ray so that the next round starts three walkers on.
      send_ray(make_ray(60, 70, 60, 70, 1'b0, 1'b0, 20));
      wait_quiet();
      check_cell(41, 40, {8'sd0, 6'd20, 2'd1}, $sformatf("ring: free after a CLEAR of slice 1, round %0d", round));
    end
    send_ray(make_ray(90, 90, 90, 90, 1'b0, 1'b1, 20));
    check_all("ring: frees after a slice CLEAR");
    check_cell(40, 40, {-8'sd5, 6'd20, 2'd0}, "ring: free after a CLEAR of slice 0");
    check_cell(41, 40, {-8'sd5, 6'd20, 2'd0}, "ring: free after a CLEAR of slice 1");
    filter_sweep();
  endtask

  //
  // Memory BIST
  //

  // six March elements of one row a cycle
  localparam int MARCH_CYCLES = 6 * 128;

  // A clean run takes 772 cycles, so the slice leaves BIST four cycles after the last March read at the macro pins.
  localparam int BIST_RUN_CYCLES = 772;
  localparam int BIST_END_AFTER_MARCH = BIST_RUN_CYCLES - MARCH_CYCLES;

  // Two synchronizer cycles, the load, the clear's start and its first write
  localparam int CLEAR_AFTER_REQUEST = 5;

  // Quiet wait after a BIST command of the phase sweep, about twice the sweep, BIST and clear together
  localparam int BIST_QUIET_CYCLES = 3000;

  longint clear_gap_min = 1000000;
  longint clear_gap_max = 0;
  int load_offset_first = -1;

  // Index of the first ring edge after a position, -1 if none recorded
  function automatic int ring_edge_index_after(real position);
    for (int i = ring_edge_position.size() - 1; i > 0; i--)
      if (ring_edge_position[i - 1] <= position)
        return i;
    return -1;
  endfunction

  // The first ring edge from an index on at which no frame is in flight at a slice's station. A header sent to
  // the station reaches it as many edges after ring_in as the station's place on the ring, and its data flit one
  // edge later.
  function automatic int request_edge(int slice, int from);
    int place;
    int edge_index;
    bit in_flight;
    place = slice == 0 ? 1 : slice == 1 ? 2 : slice == 3 ? 3 : 4;
    edge_index = from;
    do begin
      in_flight = 1'b0;
      for (int i = 0; i < sent_header_edge.size(); i++)
        if (sent_header_station[i] == 4 + slice
            && (edge_index == sent_header_edge[i] + place || edge_index == sent_header_edge[i] + place + 1))
          in_flight = 1'b1;
      if (in_flight)
        edge_index++;
    end while (in_flight);
    return edge_index;
  endfunction

  // Two positions within one simulation step (1 ps)
  function automatic bit same_step(real first, real second);
    return (first > second ? first - second : second - first) * ogu_tb_pkg::clock_period < 0.0005;
  endfunction

  // Core cycles from the first clk edge after a ring edge to a cycle. A clk edge in the ring edge's own step counts
  // as the first one after it.
  function automatic int cycles_after_ring_edge(longint cycle, real ring_edge);
    longint first;
    first = same_step(ring_edge, $floor(ring_edge + 0.5)) ? longint'($floor(ring_edge + 0.5)) :
                                                            longint'($floor(ring_edge)) + 1;
    return int'(cycle - first);
  endfunction

  // A clk edge in the ring edge's own step may miss the request, and only then is one cycle more allowed
  function automatic bit clear_offset_ok(longint cycle, real ring_edge);
    int offset;
    offset = cycles_after_ring_edge(cycle, ring_edge);
    return offset == CLEAR_AFTER_REQUEST
           || (offset == CLEAR_AFTER_REQUEST + 1 && same_step(ring_edge, $floor(ring_edge + 0.5)));
  endfunction

  // With a phase of 0 or more, rays that close a scan on the last word of every bank of the slice follow the command's
  // header by that many cycles, so the command is taken just before their sweep reaches the slice and the slice drains
  // the sweep before it starts BIST.
  task automatic run_bist(int slice, bit expect_fail, int macro, int row, int bit_index, int phase = -1);
    logic [15:0] status;
    logic [15:0] address;
    logic [15:0] bit_number;
    longint start;
    longint march_start;
    longint march_end;
    longint clear_gap;
    real bist_end;
    int end_edge;
    int request;
    int request_early;
    int load_offset;
    frame_t frame;
    bit returned;
    ogu_tb_pkg::pairing_check = 1'b0;
    ogu_tb_pkg::expect_clear();
    ogu_tb_pkg::mark_cycle = now();
    if (phase < 0) begin
      core_write(4 + slice, SLICE_COMMAND, COMMAND_BIST);
    end
    else begin
      // The rays go to the port from the ring edge that samples the command's header plus the phase in clk cycles.
      // The slice takes the command while its drained flag, sampled before that edge, still says drained, and then
      // closes its ports about three ring cycles after it, so over phases 0 to one ring period all eight rays reach
      // the slice after the command is taken and before the ports close. When the window was probed between 0.800
      // and 1.000 ns, starts 10 cycles earlier than phase 0 and 7 cycles later than the last phase still passed.
      ring_frames.delete();
      fork
        begin
          ring_send(1'b1, 4 + slice, SLICE_COMMAND, COMMAND_BIST);
          ring_idle();
        end
        begin
          ring_cycles(2);
          clk_cycles(phase);
          for (int bank = 0; bank < 8; bank++)
            send_ray(make_ray(cell_in_bank(slice, bank, 127, 3), 127, cell_in_bank(slice, bank, 127, 3), 127, 1'b1,
                              bank == 7, 30 + phase));
        end
      join
      ring_receive(frame, returned);
      if (!returned || !frame.header[14] || frame.header[13])
        fail($sformatf("slice %0d BIST command ahead of the rays not taken (header 0x%04x)", slice, frame.header));
      ring_cycles(CORE_WRITE_SPACING);
      // No frame goes to the slice until its sweep, BIST and clear are over (about 1,400 clk cycles), so that the
      // configuration request rises at the third ring edge after BIST ends and not after a polling frame. Polled,
      // the request waited behind the frames and rose at the same edge in every phase at 0.950 ns.
      clk_cycles(BIST_QUIET_CYCLES);
    end
    start = now();
    do
      ring_read(4 + slice, SLICE_STATUS, status);
    while ((status[0] || !status[2]) && now() - start < 20000);
    ogu_ref_pkg::clear_slice(slice);
    reset_record_counts(slice);
    if (!status[2])
      fail($sformatf("slice %0d BIST not done after 20000 cycles (STATUS 0x%04x)", slice, status));
    ring_read(4 + slice, SLICE_BIST_ADDR, address);
    ring_read(4 + slice, SLICE_BIST_BIT, bit_number);
    note($sformatf("bist: slice %0d STATUS 0x%04x BIST_ADDR 0x%04x BIST_BIT 0x%04x", slice, status, address, bit_number));
    if (status[3] != expect_fail)
      fail($sformatf("slice %0d BIST_FAIL is %0d, expected %0d", slice, status[3], expect_fail));
    if (expect_fail && (address[15:12] != 4'(macro) || address[6:0] != 7'(row) || bit_number[5:0] != 6'(bit_index)))
      fail($sformatf("slice %0d BIST flagged macro %0d row %0d bit %0d, expected macro %0d row %0d bit %0d", slice,
                     address[15:12], address[6:0], bit_number[5:0], macro, row, bit_index));
    wait_ray_ready(4000);
    march_start = ogu_tb_pkg::first_zero_row_cycle[slice * 9];
    march_end = ogu_tb_pkg::last_read_cycle[slice * 9];
    clear_gap = ogu_tb_pkg::last_zero_row_cycle[slice * 9] - march_end;
    note($sformatf("bist: slice %0d March at the macro pins from cycle %0d to %0d, clear %0d cycles after it", slice,
                   march_start, march_end, clear_gap));

    // The slice asks for its configuration at the clk edge that ends BIST. The request is synchronized to ring_clk
    // and raised by the station at the third ring edge after that clk edge, or later while a frame is in flight there,
    // then synchronized back. The clear must write row 0 exactly CLEAR_AFTER_REQUEST core cycles after the first clk
    // edge that follows the raising edge.
    bist_end = real'(march_end + BIST_END_AFTER_MARCH);
    end_edge = ring_edge_index_after(bist_end + 0.0005 / ogu_tb_pkg::clock_period);
    request = end_edge < 1 ? -1 : request_edge(slice, end_edge + 2);
    if (request < 0 || request >= ring_edge_position.size()) begin
      fail($sformatf("slice %0d no ring edges recorded after the end of BIST", slice));
    end
    else begin
      load_offset = cycles_after_ring_edge(ogu_tb_pkg::last_zero_row_cycle[slice * 9], ring_edge_position[request]);
      if (load_offset_first < 0)
        load_offset_first = load_offset;

      // A ring edge in the same simulation step as the clk edge that ends BIST may sample it, and the request then
      // rises a ring cycle earlier.
      request_early = request_edge(slice, end_edge + 1);
      if (phase >= 0 && request != end_edge + 2)
        fail($sformatf("slice %0d phase %0d: a frame was in flight at the station when the request was due", slice,
                       phase));
      if (!clear_offset_ok(ogu_tb_pkg::last_zero_row_cycle[slice * 9], ring_edge_position[request])
          && !(same_step(ring_edge_position[end_edge - 1], bist_end)
               && clear_offset_ok(ogu_tb_pkg::last_zero_row_cycle[slice * 9], ring_edge_position[request_early])))
        fail($sformatf("slice %0d clear wrote row 0 %0d cycles after the clk edge that samples its request, expected %0d",
                       slice, load_offset, CLEAR_AFTER_REQUEST));
    end
    if (march_end - march_start != MARCH_CYCLES - 1)
      fail($sformatf("slice %0d March took %0d cycles at the macro pins, expected %0d", slice,
                     march_end - march_start + 1, MARCH_CYCLES));
    if (clear_gap < clear_gap_min)
      clear_gap_min = clear_gap;
    if (clear_gap > clear_gap_max)
      clear_gap_max = clear_gap;
    for (int id = 0; id < ogu_tb_pkg::NUM_MACROS; id++)
      if (id / 9 != slice)
        for (int line = 0; line < 128; line++)
          ogu_tb_pkg::cleared[id][line] = 1'b1;
    check_cleared($sformatf("after BIST on slice %0d", slice));
    ogu_tb_pkg::pairing_check = 1'b1;
  endtask

  task automatic bist_two_faults(int slice, int macro, int row, int bit_index, bit value, int macro2, int row2,
                                 int bit_index2, bit value2, int expect_macro, int expect_row, int expect_bit);
    ogu_tb_pkg::fault_macro = slice * 9 + macro;
    ogu_tb_pkg::fault_row = row;
    ogu_tb_pkg::fault_bit = bit_index;
    ogu_tb_pkg::fault_value = value;
    ogu_tb_pkg::fault2_macro = slice * 9 + macro2;
    ogu_tb_pkg::fault2_row = row2;
    ogu_tb_pkg::fault2_bit = bit_index2;
    ogu_tb_pkg::fault2_value = value2;
    ogu_tb_pkg::fault_enable = 1'b1;
    ogu_tb_pkg::fault2_enable = 1'b1;
    note($sformatf("bist: slice %0d faults in macro %0d row %0d bit %0d and macro %0d row %0d bit %0d", slice, macro,
                   row, bit_index, macro2, row2, bit_index2));
    run_bist(slice, 1'b1, expect_macro, expect_row, expect_bit);
    ogu_tb_pkg::fault_enable = 1'b0;
    ogu_tb_pkg::fault2_enable = 1'b0;
  endtask

  task automatic test_bist();
    logic [15:0] data;
    bit taken;
    bit refused;
    int seen;
    longint start_gap;
    longint first_gap;
    int phases;
    ogu_tb_pkg::pairing_check = 1'b1;
    slice_counters_valid = 1'b0;

    // passing on every macro of every slice
    send_ray(make_ray(64, 64, 10, 10, 1'b0, 1'b1, 1));
    check_all("bist: traffic ahead");
    for (int slice = 0; slice < 4; slice++)
      run_bist(slice, 1'b0, 0, 0, 0);

    // stuck-at faults in a grid macro and in a list macro
    ogu_tb_pkg::fault_macro = 2 * 9 + 5;
    ogu_tb_pkg::fault_row = 77;
    ogu_tb_pkg::fault_bit = 42;
    ogu_tb_pkg::fault_value = 1'b1;
    ogu_tb_pkg::fault_enable = 1'b1;
    run_bist(2, 1'b1, 5, 77, 42);
    ogu_tb_pkg::fault_macro = 1 * 9 + 8;
    ogu_tb_pkg::fault_row = 33;
    ogu_tb_pkg::fault_bit = 7;
    ogu_tb_pkg::fault_value = 1'b0;
    run_bist(1, 1'b1, 8, 33, 7);
    ogu_tb_pkg::fault_macro = 0 * 9 + 0;
    ogu_tb_pkg::fault_row = 0;
    ogu_tb_pkg::fault_bit = 8;
    ogu_tb_pkg::fault_value = 1'b1;
    run_bist(0, 1'b1, 0, 0, 8);
    ogu_tb_pkg::fault_macro = 3 * 9 + 7;
    ogu_tb_pkg::fault_row = 127;
    ogu_tb_pkg::fault_bit = 63;
    ogu_tb_pkg::fault_value = 1'b0;
    run_bist(3, 1'b1, 7, 127, 63);
    ogu_tb_pkg::fault_enable = 1'b0;
    run_bist(1, 1'b0, 0, 0, 0);

    // filter entries of the slice are forgotten across its BIST, checked on the walker after the first free
    send_ray(make_ray(21, 37, 21, 37, 1'b1, 1'b0, 9));
    wait_quiet();
    run_bist(slice_of(21, 37), 1'b0, 0, 0, 0);
    send_ray(make_ray(21, 37, 21, 37, 1'b1, 1'b0, 9));
    send_ray(make_ray(22, 37, 22, 37, 1'b0, 1'b1, 9));
    check_all("bist: same cells after BIST");
    check_cell(21, 37, {-8'sd3, 6'd9, 2'd0}, "bist: free after BIST");

    // one stuck bit at every bit position, each slice in turn, so that every constant of the bit encoder is reported
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      ogu_tb_pkg::fault_macro = (bit_index % 4) * 9 + (bit_index * 5) % 9;
      ogu_tb_pkg::fault_row = ((bit_index * 5) % 9 == 8) ? (bit_index * 37) % 64 : (bit_index * 37) % 128;
      ogu_tb_pkg::fault_bit = bit_index;
      ogu_tb_pkg::fault_value = 1'(bit_index / 2);
      ogu_tb_pkg::fault_enable = 1'b1;
      run_bist(bit_index % 4, 1'b1, (bit_index * 5) % 9, ogu_tb_pkg::fault_row, bit_index);
    end
    ogu_tb_pkg::fault_enable = 1'b0;

    // two faults: the first read in test order wins, then the lowest macro, then the lowest bit in its word
    bist_two_faults(1, 6, 40, 10, 1'b1, 3, 40, 50, 1'b1, 3, 40, 50);
    bist_two_faults(2, 8, 12, 3, 1'b0, 7, 12, 40, 1'b0, 7, 12, 40);
    bist_two_faults(3, 1, 90, 5, 1'b1, 6, 20, 33, 1'b1, 6, 20, 33);
    bist_two_faults(0, 4, 100, 0, 1'b1, 0, 100, 63, 1'b1, 0, 100, 63);
    bist_two_faults(1, 5, 7, 20, 1'b1, 5, 7, 9, 1'b1, 5, 7, 9);

    // refused while records wait, then run after the drain
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd7, -8'sd3, -8'sd1);
    clear_slices();
    chg_hold = 1'b1;
    for (int ray = 0; ray < 16; ray++)
      send_ray(make_ray(64, 64, 4 + 8 * ray, 2, 1'b1, ray == 15, 5));
    wait_rays_taken(20000);
    clk_cycles(1500);
    ring_access(1'b1, 4, SLICE_COMMAND, COMMAND_BIST, data, taken, refused);
    if (!taken || !refused)
      fail($sformatf("BIST start with records waiting: A %0d E %0d, expected a refusal", taken, refused));
    ring_cycles(CORE_WRITE_SPACING);
    check_register(4, SLICE_STATUS, 16'h0010, 16'h0012, "slice 0 STATUS after the refused BIST");
    chg_hold = 1'b0;
    check_all("bist: records drained");
    seen = records_seen;
    run_bist(0, 1'b0, 0, 0, 0);
    clk_cycles(500);
    if (records_seen != seen || chg_valid)
      fail("records came out after BIST with no traffic");
    send_ray(make_ray(64, 64, 100, 4, 1'b0, 1'b1, 6));
    check_all("bist: traffic after");

    // BIST taken while a close sweep still runs. The slice waits until it has drained, so the records of the sweep
    // come out first, and then starts the March a fixed number of cycles later, whatever the phase of the drain.
    // The phase runs over a whole ring period in clk cycles, so that the end of BIST, and with it the request for
    // the configuration, falls on every clk cycle of the ring period and the clear count is checked on each.
    phases = int'($ceil(ring_edge_position[$] - ring_edge_position[$ - 1] - 0.001));
    note($sformatf("bist: phase sweep over %0d clk cycles of the ring period", phases));
    for (int phase = 0; phase < phases; phase++) begin
      run_bist(0, 1'b0, 0, 0, 0, phase);
      start_gap = ogu_tb_pkg::first_zero_row_cycle[0] - slice_record_cycle[0];
      note($sformatf("bist: phase %0d, last record of slice 0 at cycle %0d, March started %0d cycles later", phase,
                     slice_record_cycle[0], start_gap));
      if (start_gap <= 0)
        fail($sformatf("bist: phase %0d, March started ahead of the last record of slice 0", phase));
      if (phase == 0)
        first_gap = start_gap;
      else if (start_gap != first_gap)
        fail($sformatf("bist: phase %0d, March started %0d cycles after the slice drained, and %0d cycles at phase 0",
                       phase, start_gap, first_gap));
    end
    note($sformatf("bist: clear started %0d to %0d cycles after the last March read, %0d after the clk edge that samples the request",
                   clear_gap_min, clear_gap_max, load_offset_first));
    check_all("bist: sweep ahead of BIST");
  endtask

  //
  // Review cases: scan order and the sweep
  //

  // Cell (x) of a slice and bank on row y, word w
  function automatic int cell_in_bank(int slice, int bank, int y, int word);
    logic [6:0] row;
    logic [2:0] bank_bits;
    logic [6:0] x;
    row = 7'(y);
    bank_bits = 3'(bank);
    x[6:5] = 2'(word);
    x[4:2] = bank_bits ^ row[3:1];
    x[1] = 1'(slice >> 1) ^ row[0];
    x[0] = 1'(slice);
    return int'(x);
  endfunction

  task automatic test_order();
    int x;
    ogu_tb_pkg::pairing_check = 1'b1;

    // Free the same cell in scans 50, 51 and 50 again, each on the walker after the one that freed it last. Every
    // ray follows a close, so every walker is idle and dispatch takes the next walker in turn.
    send_ray(make_ray(37, 45, 37, 45, 1'b1, 1'b0, 50));
    send_ray(make_ray(37, 45, 37, 45, 1'b1, 1'b0, 51));
    send_ray(make_ray(37, 45, 37, 45, 1'b1, 1'b1, 50));
    check_all("order: filter history across implicit closes");
    check_cell(37, 45, {-8'sd9, 6'd50, 2'd0}, "order: filter history across implicit closes");

    // The empty scan 1 opens by a ray that no walker takes, so the walker of the second free compares with the free
    // that its neighbour made two scans back.
    send_ray(make_ray(0, 0, 0, 0, 1'b1, 1'b1, 0));
    send_ray(make_ray(-1, 0, 5, 5, 1'b0, 1'b0, 1));
    send_ray(make_ray(0, 0, 0, 0, 1'b1, 1'b1, 0));
    check_all("order: filter history two scans back");
    check_cell(0, 0, {-8'sd6, 6'd0, 2'd0}, "order: filter history two scans back");

    // pending hits and frees in every bank, checked with the scan open
    for (int x0 = 0; x0 < 32; x0++) begin
      send_ray(make_ray(x0, 40, x0, 40, 1'b0, 1'b0, 60));
      send_ray(make_ray(x0 + 64, 41, x0 + 64, 41, 1'b1, 1'b0, 60));
    end
    check_all("order: pending states in every bank");
    send_ray(make_ray(31, 40, 31, 40, 1'b0, 1'b1, 60));
    check_all("order: pending states retired");

    // closes behind a backlog of updates on one bank, with both lanes busy
    for (int scan = 0; scan < 6; scan++) begin
      for (int ray = 0; ray < 33 + scan; ray++) begin
        x = cell_in_bank(2, 3, (ray * 5 + scan) % 128, ray % 4);
        send_ray(make_ray(x, (ray * 5 + scan) % 128, x, (ray * 5 + scan) % 128, ray % 3 == 0, 1'b0, 61 + scan % 2));
      end
      x = cell_in_bank(2, 3, 7, scan % 4);
      send_ray(make_ray(x, 7, x, 7, 1'b0, 1'b1, 61 + scan % 2));
    end
    check_all("order: closes behind a bank backlog");

    // last ray of a scan hits a cell freed earlier in that scan
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd7, -8'sd3, 8'sd5);
    clear_slices();
    send_ray(make_ray(64, 64, 64, 100, 1'b0, 1'b1, 1));
    send_ray(make_ray(64, 64, 64, 100, 1'b0, 1'b1, 2));
    for (int ray = 0; ray < 30; ray++)
      send_ray(make_ray(64, 64, 64 + ray % 3 - 1, 110, 1'b1, 1'b0, 3));
    for (int ray = 0; ray < 20; ray++)
      send_ray(make_ray(64, 70 + ray, 90, 70 + ray, 1'b1, 1'b0, 3));
    send_ray(make_ray(64, 64, 64, 90, 1'b0, 1'b1, 3));
    check_all("order: hit in the last ray");

    // first rays of a scan meet cells pending from the last one while its sweep runs
    for (int scan = 0; scan < 4; scan++) begin
      for (int ray = 0; ray < 12; ray++)
        send_ray(make_ray(64, 64, 64 + 3 * ray - 18, 20, ray % 4 == 0, 1'b0, 10 + scan));
    end
    send_ray(make_ray(64, 64, 64, 20, 1'b0, 1'b1, 14));
    check_all("order: next scan during the close sweep");

    // sparse single cells on one bank row, one word each, while sweeps run
    void'($urandom(seed + 7));
    ray_gap_percent = 0;
    for (int scan = 0; scan < 8; scan++) begin
      for (int ray = 0; ray < 24; ray++) begin
        int word;
        word = $urandom_range(3);
        send_ray(make_ray(9 + 32 * word, 50, 9 + 32 * word, 50, $urandom_range(2) == 0, 1'b0, 20 + scan));
        if ($urandom_range(3) == 0)
          send_ray(make_ray(-1, 0, 0, 0, 1'b0, 1'b0, 20 + scan));
      end
      send_ray(make_ray(9, 50, 9, 50, 1'b1, scan % 2 == 0, 20 + scan));
    end
    send_ray(make_ray(9, 50, 9, 50, 1'b1, 1'b1, 40));
    check_all("order: one bank row");
    for (int scan = 0; scan < 6; scan++) begin
      ray_gap_percent = 40 + 10 * scan;
      for (int ray = 0; ray < 16; ray++)
        send_ray(make_ray(9 + 32 * (ray % 4), 50 + (ray / 4) % 2 * 2, 9 + 32 * (ray % 4), 50 + (ray / 4) % 2 * 2,
                          ray % 3 == 0, 1'b0, 41 + scan));
    end
    send_ray(make_ray(9, 50, 9, 50, 1'b1, 1'b1, 60));
    check_all("order: sparse traffic on one row");
    check_counters("order");
    sweep_under_traffic();
  endtask

  //
  // Review case: full list holds the banks
  //

  task automatic test_list_full();
    int low_cycles;
    ogu_tb_pkg::pairing_check = 1'b1;

    // every first free crosses a threshold of -1
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd7, -8'sd3, -8'sd1);
    clear_slices();
    chg_hold = 1'b1;
    for (int ray = 0; ray < 90; ray++)
      send_ray(make_ray(64, 64, 4 + (ray % 30) * 4, (ray < 30) ? 4 : (ray < 60) ? 124 : 64 + ray - 75, 1'b1,
                        ray == 89, 1));
    for (int ray = 0; ray < 90; ray++)
      send_ray(make_ray(64, 64, 4 + (ray % 30) * 4, (ray < 30) ? 4 : (ray < 60) ? 124 : 64 + ray - 75, 1'b0,
                        ray == 89, 2));
    low_cycles = 0;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(posedge clk);
      if (!ray_ready && ray_valid)
        low_cycles++;
    end
    note($sformatf("list full: %0d records expected, %0d cycles with a ray held", ogu_ref_pkg::expected_count,
                   low_cycles));
    if (low_cycles < 1000)
      fail("a full list did not hold the ray port");
    if (chg_valid !== 1'b1)
      fail("chg_valid low with records waiting");
    chg_hold = 1'b0;
    check_all("list full");
    check_counters("list full");
  endtask

  //
  // Review case: 70 short scans on one bank
  //

  task automatic test_alias();
    int x;
    int y;
    ogu_tb_pkg::pairing_check = 1'b1;
    send_ray(make_ray(3, 17, 3, 17, 1'b1, 1'b0, 5));
    for (int scan = 0; scan < 70; scan++) begin
      for (int ray = 0; ray < 6; ray++) begin
        x = 3 + 32 * (ray % 4);
        y = (ray < 4) ? 33 : 49;
        send_ray(make_ray(x, y, x, y, ray == 5, 1'b0, (5 + scan) % 64));
      end
      send_ray(make_ray(35, 17, 35, 17, scan % 2 == 1, 1'b1, (5 + scan) % 64));
    end
    send_ray(make_ray(3, 17, 3, 17, 1'b1, 1'b0, (5 + 70) % 64));
    send_ray(make_ray(3, 17, 3, 17, 1'b0, 1'b1, (5 + 70) % 64));
    check_all("alias");
    check_counters("alias");
  endtask

  //
  // Review case: close sweep on a bank kept busy
  //

  // While updates wait, the sweep takes one slot in four, so the ray port takes three rays in four and the sweep
  // reaches word i about 4 * i cycles after the close. The path allowance covers the close marker on its way to the
  // bank, the idle slots before the next scan's updates arrive, and the record on its way to the chg port.
  localparam int SWEEP_RAYS = 1800;
  localparam int SWEEP_LIMIT_CYCLES = 2048;
  localparam int SWEEP_PATH_CYCLES = 48;
  localparam int SWEEP_WINDOW_START = 128;
  localparam int SWEEP_WINDOW = 256;
  localparam int SWEEP_WINDOWS = 7;
  localparam real SWEEP_RATE_LOW = 0.72;
  localparam real SWEEP_RATE_HIGH = 0.78;

  task automatic sweep_under_traffic();
    int markers [3] = '{256, 384, 511};
    int x;
    int y;
    int taken;
    int index;
    longint closed;
    longint offset;
    real rate;
    string counts;
    ogu_tb_pkg::pairing_check = 1'b1;
    ray_gap_percent = 0;

    // every retired free crosses a threshold of -1 and gives a record
    for (int slice = 0; slice < 4; slice++)
      stage_config(slice, 8'sd7, -8'sd3, -8'sd1);
    clear_slices();

    for (int bank = 0; bank < 8; bank++) begin
      // pending frees at three sweep positions of one bank of slice 0, the last ray closing the scan
      accept_cycles.delete();
      foreach (markers[m]) begin
        y = markers[m] / 4;
        x = cell_in_bank(0, bank, y, markers[m] % 4);
        send_ray(make_ray(x, y, x, y, 1'b1, m == 2, 10 + 2 * bank));
      end

      // single-cell rays of the next scan on rows 0 to 59 of the same bank, one per cycle
      for (int ray = 0; ray < SWEEP_RAYS; ray++) begin
        y = (ray / 4) % 60;
        x = cell_in_bank(0, bank, y, ray % 4);
        send_ray(make_ray(x, y, x, y, 1'b1, ray == SWEEP_RAYS - 1, 11 + 2 * bank));
      end
      wait_rays_taken(20000);
      closed = accept_cycles[2];

      // three rays in four are taken while the sweep runs
      counts = "";
      for (int window = 0; window < SWEEP_WINDOWS; window++) begin
        taken = 0;
        foreach (accept_cycles[i])
          if (accept_cycles[i] >= closed + SWEEP_WINDOW_START + window * SWEEP_WINDOW
              && accept_cycles[i] < closed + SWEEP_WINDOW_START + (window + 1) * SWEEP_WINDOW)
            taken++;
        rate = real'(taken) / real'(SWEEP_WINDOW);
        counts = {counts, $sformatf(" %0d", taken)};
        if (rate < SWEEP_RATE_LOW || rate > SWEEP_RATE_HIGH)
          fail($sformatf("sweep: bank %0d window %0d after the close took %0d rays in %0d cycles (rate %0.3f)", bank,
                         window, taken, SWEEP_WINDOW, rate));
      end
      note($sformatf("sweep: bank %0d rays taken in windows of %0d cycles after the close:%s", bank, SWEEP_WINDOW,
                     counts));

      // the sweep retires word i near 4 * i cycles after the close, and the last word within the limit
      wait_quiet();
      foreach (markers[m]) begin
        y = markers[m] / 4;
        x = cell_in_bank(0, bank, y, markers[m] % 4);
        index = ogu_ref_pkg::cell_index(x, y);
        if (!record_cycle.exists(index) || record_cycle[index] < closed) begin
          fail($sformatf("sweep: bank %0d no record of cell (%0d,%0d) after the close", bank, x, y));
          continue;
        end
        offset = record_cycle[index] - closed;
        note($sformatf("sweep: bank %0d word %0d (cell %0d,%0d) retired, record %0d cycles after the close", bank,
                       markers[m], x, y, offset));
        if (offset < 4 * markers[m] - SWEEP_PATH_CYCLES || offset > 4 * markers[m] + SWEEP_PATH_CYCLES)
          fail($sformatf("sweep: bank %0d word %0d record %0d cycles after the close, expected %0d to %0d", bank,
                         markers[m], offset, 4 * markers[m] - SWEEP_PATH_CYCLES, 4 * markers[m] + SWEEP_PATH_CYCLES));
        if (markers[m] == 511 && offset > SWEEP_LIMIT_CYCLES + SWEEP_PATH_CYCLES)
          fail($sformatf("sweep: bank %0d sweep not finished within %0d cycles", bank, SWEEP_LIMIT_CYCLES));
      end
    end
    check_all("order: sweep under traffic");
    check_counters("order: sweep under traffic");
  endtask

  //
  // Run selection and watchdog
  //

  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    limit_us = 400;
    void'($value$plusargs("limit_us=%d", limit_us));
    note($sformatf("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns));
    fork
      begin
        #(limit_us * 1000.0);
        $display("ERROR   watchdog: test %s still running after %0d us", test_name, limit_us);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    start_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "limits": test_limits();
      "resets": test_resets();
      "reset_edge": test_reset_edge();
      "ring": test_ring();
      "bist": test_bist();
      "order": test_order();
      "list_full": test_list_full();
      "alias": test_alias();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (ogu_tb_pkg::unknown_paths != 0)
      fail($sformatf("%0d macro paths gave no number, first %s", ogu_tb_pkg::unknown_paths, ogu_tb_pkg::unknown_path_first));
    if (ogu_tb_pkg::bad_calls != 0)
      fail($sformatf("%0d macro log calls with an id or row out of range", ogu_tb_pkg::bad_calls));
    note($sformatf("test %s done with %0d errors", test_name, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
