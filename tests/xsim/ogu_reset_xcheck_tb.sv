// Reset X check of ogu_top

`timescale 1ns / 1ps

// Report a control signal that is not 0 or 1
`define KNOWN(signal) \
  if ($isunknown(signal)) \
    flag(`"signal`", $sformatf("%b", signal));

// Report a signal that must be low
`define LOW(signal) \
  if (signal !== 1'b0) \
    flag(`"signal must be low`", $sformatf("%b", signal));

// Report an unknown macro enable, or an unknown address while enabled
`define MACRO_PINS(macro) \
  `KNOWN(macro.ren_in) \
  `KNOWN(macro.wen_in) \
  if (macro.ren_in === 1'b1) \
    `KNOWN(macro.raddr_in) \
  if (macro.wen_in === 1'b1) \
    `KNOWN(macro.waddr_in)

`define SLICE_CORE(slice) \
  `KNOWN(slice.core_rst_n) \
  `KNOWN(slice.u_slice_regs.state) \
  `KNOWN(slice.u_slice_regs.config_take) \
  `KNOWN(slice.u_slice_regs.command_take) \
  `KNOWN(slice.open) \
  `KNOWN(slice.busy) \
  `KNOWN(slice.slice_busy) \
  `KNOWN(slice.upd0_ready) \
  `KNOWN(slice.upd1_ready) \
  `KNOWN(slice.chg_valid) \
  `KNOWN(slice.clear_start) \
  `KNOWN(slice.clear_done) \
  `KNOWN(slice.drained) \
  `KNOWN(slice.bist_start) \
  `KNOWN(slice.bist_busy) \
  `KNOWN(slice.bist_done) \
  `KNOWN(slice.bist_fail) \
  `KNOWN(slice.bist_sel) \
  `KNOWN(slice.head_valid) \
  `KNOWN(slice.req_valid) \
  `KNOWN(slice.req_ready) \
  `KNOWN(slice.bank_enable) \
  `KNOWN(slice.bank_idle) \
  `KNOWN(slice.clear_busy) \
  `KNOWN(slice.rec_valid) \
  `KNOWN(slice.rec_ready) \
  `KNOWN(slice.list_empty) \
  `MACRO_PINS(slice.g_bank[0].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[1].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[2].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[3].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[4].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[5].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[6].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.g_bank[7].u_grid_ram.u_macro) \
  `MACRO_PINS(slice.u_list_ram.u_macro)

`define SLICE_RING(slice) \
  `KNOWN(slice.ring_rst_sync_n) \
  `KNOWN(slice.ring_out_valid)

module ogu_reset_xcheck_tb;

  import ogu_pkg::*;

  parameter real CLK_PERIOD = 0.909;
  parameter real RING_PERIOD = 10.0;
  parameter int  CORE_RESET_CYCLES = 48;
  parameter int  RING_RESET_CYCLES = 4;

  localparam int RUN_RING_CYCLES = 64;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * SLICE_SCAN_CHAINS;

  // clocks and pins, every input idle and known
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
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   scan_en = 1'b0;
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

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // count edges from the start, with both pins low
  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Count the edges that sampled each pin low in the current reset
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= (rst_n === 1'b1) ? 0 : core_reset_edges + 1;
  always @(posedge ring_clk) ring_reset_edges <= (ring_rst_n === 1'b1) ? 0 : ring_reset_edges + 1;

  // List each failing signal once, and count port and internal failures apart
  bit    core_started = 1'b0;
  bit    ring_started = 1'b0;
  int    failures = 0;
  int    port_failures = 0;
  int    step_failures = 0;
  string failed_name [$];
  real   failed_first [$];
  real   failed_last [$];
  int    failed_count [$];

  function automatic string level_text(logic pin);
    if (pin === 1'b1)
      return "high";
    return "low";
  endfunction

  function automatic void flag(string name, string value);
    int index;
    failures++;
    if (name.substr(0, 3) != "dut.")
      port_failures++;
    index = -1;
    foreach (failed_name[i])
      if (failed_name[i] == name)
        index = i;
    if (index < 0) begin
      $display("xcheck: FAIL %s = %s at %0.3f ns (clk cycle %0d, ring cycle %0d, rst_n %s, ring_rst_n %s)", name, value,
               $realtime, core_cycle, ring_cycle, level_text(rst_n), level_text(ring_rst_n));
      failed_name.push_back(name);
      failed_first.push_back($realtime);
      failed_last.push_back($realtime);
      failed_count.push_back(0);
      index = failed_name.size() - 1;
    end
    failed_last[index] = $realtime;
    failed_count[index]++;
  endfunction

  // Report a step of the bring-up that did not happen
  function automatic void fail_step(string text);
    step_failures++;
    $display("xcheck: FAIL %s at %0.3f ns (clk cycle %0d, ring cycle %0d)", text, $realtime, core_cycle, ring_cycle);
  endfunction

  function automatic string known_text(logic [31:0] value);
    if ($isunknown(value))
      return "unknown";
    return "known";
  endfunction

  // Check the core-side ports from the first edge that sampled rst_n low, and
  // the core-domain state from the first release on. The port flops reset at
  // the second edge, but ray_ready and chg_valid are masked from the first.
  always @(negedge clk) begin
    if (core_cycle >= 1) begin
      if (core_reset_edges >= 1) begin
        `LOW(ray_ready)
        `LOW(chg_valid)
      end
      `KNOWN(ray_ready)
      `KNOWN(chg_valid)
      `KNOWN(scan_out)
    end
    if (core_started) begin
      `KNOWN(dut.core_rst_n)
      `KNOWN(dut.ray_ready_q)
      `KNOWN(dut.chg_valid_q)
      `KNOWN(dut.ray_enable)
      `KNOWN(dut.u_top_regs.control_take)
      `KNOWN(dut.u_top_regs.loading)
      `KNOWN(dut.u_top_regs.clear_counters)
      `KNOWN(dut.slice_busy)
      `KNOWN(dut.allow)
      `KNOWN(dut.walker_available)
      `KNOWN(dut.walker_load)
      `KNOWN(dut.cell_valid)
      `KNOWN(dut.advance)
      `KNOWN(dut.spine_empty)
      `KNOWN(dut.close_issue)
      `KNOWN(dut.scan_open)
      `KNOWN(dut.ray_accepted)
      `KNOWN(dut.ray_dropped)
      `KNOWN(dut.scan_reuse)
      `KNOWN(dut.scan_closed)
      `KNOWN(dut.upd_valid)
      `KNOWN(dut.upd_ready)
      `KNOWN(dut.slice_chg_valid)
      `KNOWN(dut.slice_chg_ready)
      `KNOWN(dut.record_out)
      `SLICE_CORE(dut.u_slice0)
      `SLICE_CORE(dut.u_slice1)
      `SLICE_CORE(dut.u_slice2)
      `SLICE_CORE(dut.u_slice3)
    end
  end

  // Check ring_out_valid from the second ring edge in reset, when every
  // station flop has seen its synchronized reset, and the ring state from the
  // first release on.
  always @(negedge ring_clk) begin
    if (ring_cycle >= 2) begin
      `KNOWN(ring_out_valid)
    end
    if (ring_started) begin
      `KNOWN(dut.ring_rst_sync_n)
      `KNOWN(dut.station_out_valid)
      `SLICE_RING(dut.u_slice0)
      `SLICE_RING(dut.u_slice1)
      `SLICE_RING(dut.u_slice2)
      `SLICE_RING(dut.u_slice3)
    end
  end

  // Rays from the window centre, the last of each burst closing its scan
  int         rays_left = 0;
  int         ray_index = 0;
  logic [5:0] ray_scan = 6'd0;
  bit         ray_closes = 1'b0;
  int         rays_taken = 0;
  int         rays_since_core_reset = 0;
  int         rays_total = 0;
  int         first_ray_cycle = -1;

  function automatic logic [71:0] ray_descriptor(int index, logic [5:0] scan, bit last);
    logic [15:0] end_x;
    logic [15:0] end_y;
    end_x = 16'(34 + (index * 37) % 61);
    end_y = 16'(34 + (index * 53) % 61);
    return {scan, last, 1'b0, end_y, end_x, 16'd64, 16'd64};
  endfunction

  // Drive the port at falling edges, holding each ray until it is taken
  function automatic void drive_ray();
    if (rays_left > 0 && rst_n === 1'b1) begin
      ray_valid = 1'b1;
      ray_data = ray_descriptor(ray_index, ray_scan, ray_closes && rays_left == 1);
    end else begin
      ray_valid = 1'b0;
    end
  endfunction

  function automatic void start_rays(int count, logic [5:0] scan, bit closes);
    rays_left = count;
    ray_scan = scan;
    ray_closes = closes;
    rays_taken = 0;
    drive_ray();
  endfunction

  function automatic void stop_rays();
    rays_left = 0;
    drive_ray();
  endfunction

  always @(posedge clk) begin
    if (ray_valid === 1'b1 && ray_ready === 1'b1) begin
      if (first_ray_cycle < 0)
        first_ray_cycle = core_cycle;
      rays_left--;
      ray_index++;
      rays_taken++;
      rays_since_core_reset++;
      rays_total++;
    end
  end

  always @(negedge clk) drive_ray();

  // Wait for the rays left in the burst to be taken, at most cycles clk cycles
  task automatic wait_rays(int cycles, output int waited);
    waited = 0;
    while (rays_left > 0 && waited < cycles) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Note the first clk cycle with ray_ready high from a given time on
  real ready_from = -1.0;
  real ready_at = -1.0;

  always @(negedge clk) begin
    if (ready_from >= 0.0 && ready_at < 0.0 && $realtime >= ready_from && ray_ready === 1'b1)
      ready_at = $realtime;
  end

  // Ring host: one frame at a time, sent at falling edges and judged when it
  // comes back round the ring
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_RAYS_ACCEPTED = 10'h003;
  localparam int RING_RETURN_LIMIT = 16;

  logic [15:0] back_header;
  logic [15:0] back_data;
  real         data_flit_edge;
  logic        ready_at_write;
  int          last_core_write = -100;

  task automatic ring_frame(input bit write, input logic [9:0] address, input logic [15:0] data, input string what,
                            output bit returned);
    int waited;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 5'b00000, address};
    @(negedge ring_clk);
    ring_in_data = data;
    data_flit_edge = $realtime + RING_PERIOD / 2;
    ready_at_write = ray_ready;
    if (write)
      ready_from = data_flit_edge;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RING_RETURN_LIMIT) begin
      @(negedge ring_clk);
      waited++;
    end
    returned = ring_out_valid === 1'b1;
    if (!returned) begin
      fail_step($sformatf("%s did not come back within %0d ring cycles", what, RING_RETURN_LIMIT));
      return;
    end
    back_header = ring_out_data;
    @(negedge ring_clk);
    back_data = ring_out_data;
    if ($isunknown(back_header) || $isunknown(back_data) || ring_out_valid !== 1'b1) begin
      fail_step($sformatf("%s came back as %h %h", what, back_header, back_data));
      returned = 1'b0;
    end else if (back_header[14] !== 1'b1) begin
      fail_step($sformatf("%s came back untaken (%h)", what, back_header));
      returned = 1'b0;
    end
  endtask

  // Read a top register, which must not come back with E set
  task automatic read_top(input logic [9:0] address, input string what, output logic [15:0] value);
    bit returned;
    ring_frame(1'b0, address, 16'h0000, what, returned);
    value = 'x;
    if (returned && back_header[13] === 1'b1)
      fail_step($sformatf("%s came back with E set (%h)", what, back_header));
    else if (returned)
      value = back_data;
  endtask

  // Read STATUS until CORE_BUSY is 0
  localparam int STATUS_READ_LIMIT = 64;

  task automatic wait_core_open(input string phase);
    logic [15:0] status;
    int reads;
    reads = 0;
    status = 16'h0001;
    while (status[0] !== 1'b0 && reads < STATUS_READ_LIMIT) begin
      read_top(ADDR_STATUS, "STATUS read", status);
      reads++;
    end
    if (status[0] !== 1'b0)
      fail_step($sformatf("%s: CORE_BUSY still %b after %0d STATUS reads", phase, status[0], reads));
    else
      $display("xcheck: %s: CORE_BUSY 0 after %0d STATUS reads, ring cycle %0d", phase, reads, ring_cycle);
  endtask

  // Write RAY_ENABLE, sending the write again while it comes back refused.
  // Core-side writes go at least 10 ring cycles apart, so none is refused
  // for the handshake of the one before.
  localparam int WRITE_ATTEMPT_LIMIT = 8;
  localparam int READY_RING_CYCLES = 2;

  task automatic write_ray_enable(input string phase);
    bit returned;
    int attempt;
    bit taken;
    real limit;
    taken = 1'b0;
    for (attempt = 1; attempt <= WRITE_ATTEMPT_LIMIT && !taken; attempt++) begin
      while (ring_cycle < last_core_write + 10)
        @(negedge ring_clk);
      last_core_write = ring_cycle + 1;
      ready_from = -1.0;
      ready_at = -1.0;
      ring_frame(1'b1, ADDR_CONTROL, 16'h0001, "CONTROL write", returned);
      taken = returned && back_header[13] === 1'b0;
    end
    attempt--;
    if (!taken) begin
      fail_step($sformatf("%s: CONTROL write refused %0d times", phase, attempt));
      return;
    end
    limit = data_flit_edge + READY_RING_CYCLES * RING_PERIOD;
    while (ready_at < 0.0 && $realtime < limit)
      @(negedge clk);
    if (ready_at < 0.0 || ready_at > limit) begin
      fail_step($sformatf("%s: ray_ready did not rise within %0d ring cycles of the CONTROL data flit", phase,
                          READY_RING_CYCLES));
      return;
    end
    if (ready_at_write === 1'b1)
      $display("xcheck: %s: CONTROL = 0x0001 taken at attempt %0d, ray_ready already high", phase, attempt);
    else
      $display("xcheck: %s: CONTROL = 0x0001 taken at attempt %0d, ray_ready rose %0.1f clk cycles after its data flit",
               phase, attempt, (ready_at - data_flit_edge) / CLK_PERIOD);
  endtask

  // Offer a burst after RAY_ENABLE, and compare the rays taken at the port
  // since the last core reset with RAYS_ACCEPTED
  localparam int BURST_RAYS = 16;
  localparam int BURST_CYCLES = 2000;
  localparam int SNAPSHOT_RING_CYCLES = 16;

  task automatic take_burst(input string phase, input logic [5:0] scan);
    int waited;
    logic [15:0] counter;
    start_rays(BURST_RAYS, scan, 1'b1);
    wait_rays(BURST_CYCLES, waited);
    if (rays_left > 0) begin
      fail_step($sformatf("%s: %0d of %0d rays taken in %0d clk cycles after the RAY_ENABLE write", phase, rays_taken, BURST_RAYS,
                          waited));
      stop_rays();
      return;
    end
    repeat (SNAPSHOT_RING_CYCLES) @(negedge ring_clk);
    read_top(ADDR_RAYS_ACCEPTED, "RAYS_ACCEPTED read", counter);
    if (counter !== 16'(rays_since_core_reset))
      fail_step($sformatf("%s: RAYS_ACCEPTED reads %0d, but %0d rays were taken since the core reset", phase, counter,
                          rays_since_core_reset));
    $display("xcheck: %s: %0d of %0d rays taken in %0d clk cycles, RAYS_ACCEPTED %0d", phase, BURST_RAYS, BURST_RAYS,
             waited, counter);
  endtask

  // Hold a reset for its minimum length from a falling edge, and release it
  // at a falling edge
  task automatic core_reset(input string phase);
    @(negedge clk);
    rst_n = 1'b0;
    stop_rays();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rays_since_core_reset = 0;
    $display("xcheck: %s: rst_n released at %0.3f ns", phase, $realtime);
  endtask

  task automatic ring_reset(input string phase);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xcheck: %s: ring_rst_n released at %0.3f ns", phase, $realtime);
  endtask

  // Offer a ray in the first clk cycle after a core reset, and hold it
  function automatic void offer_first_ray(logic [5:0] scan);
    first_ray_cycle = -1;
    start_rays(1, scan, 1'b0);
  endfunction

  // Bring the block up as the start-up sequence does, with traffic of the
  // scan before still running, and then offer more traffic for the next reset
  localparam int RING_QUIET_CYCLES = 8;

  task automatic bring_up(input string phase, input bit core_was_reset, input logic [5:0] scan);
    int waited;
    repeat (RING_QUIET_CYCLES) @(negedge ring_clk);
    if (!core_was_reset)
      wait_rays(BURST_CYCLES, waited);
    wait_core_open(phase);
    write_ray_enable(phase);
    if (core_was_reset) begin
      wait_rays(BURST_CYCLES, waited);
      if (first_ray_cycle < 0) begin
        fail_step($sformatf("%s: the ray offered in the first clk cycle was never taken", phase));
        stop_rays();
        return;
      end
      $display("xcheck: %s: the ray offered in the first clk cycle taken at clk cycle %0d", phase, first_ray_cycle);
    end
    if (rays_left > 0) begin
      fail_step($sformatf("%s: %0d rays left from before the reset", phase, rays_left));
      stop_rays();
    end
    take_burst(phase, scan);
  endtask

  // Start the traffic that the next reset cuts into, and wait for half of it
  task automatic traffic_before_reset(input string phase, input logic [5:0] scan);
    int waited;
    start_rays(BURST_RAYS, scan, 1'b1);
    waited = 0;
    while (rays_taken < BURST_RAYS / 2 && waited < BURST_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (rays_taken < BURST_RAYS / 2)
      fail_step($sformatf("%s: %0d rays taken before the next reset", phase, rays_taken));
  endtask

  // Both resets from an unknown state, then each reset alone and both
  // together in mid-traffic. Each bring-up writes RAY_ENABLE.
  initial begin
    $display("xcheck: clk %0.3f ns, ring_clk %0.3f ns, rst_n low for %0d clk cycles, ring_rst_n for %0d ring cycles",
             CLK_PERIOD, RING_PERIOD, CORE_RESET_CYCLES, RING_RESET_CYCLES);

    // power-up, both pins low from time 0
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_started = 1'b1;
        offer_first_ray(6'd1);
        $display("xcheck: power-up: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_started = 1'b1;
        $display("xcheck: power-up: ring_rst_n released at %0.3f ns", $realtime);
      end
    join
    bring_up("power-up", 1'b1, 6'd1);
    traffic_before_reset("power-up", 6'd2);

    // rst_n alone
    core_reset("rst_n alone");
    offer_first_ray(6'd3);
    bring_up("rst_n alone", 1'b1, 6'd3);
    traffic_before_reset("rst_n alone", 6'd4);

    // ring_rst_n alone, with the rays still being taken
    ring_reset("ring_rst_n alone");
    bring_up("ring_rst_n alone", 1'b0, 6'd5);
    traffic_before_reset("ring_rst_n alone", 6'd6);

    // both together, the ring pin first on both edges
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    stop_rays();
    fork
      repeat (RING_RESET_CYCLES) @(posedge ring_clk);
      repeat (CORE_RESET_CYCLES) @(posedge clk);
    join
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    rays_since_core_reset = 0;
    offer_first_ray(6'd7);
    $display("xcheck: both resets: ring_rst_n and rst_n released at %0.3f ns", $realtime);
    bring_up("both resets", 1'b1, 6'd7);

    // let the last scan close
    repeat (16) @(negedge ring_clk);
    $display("xcheck: %0d ring cycles, %0d clk cycles, %0d failures, %0d grid writes, %0d rays taken", ring_cycle,
             core_cycle, failures + step_failures, ogu_tb_pkg::grid_writes, rays_total);
    @(negedge clk);

    // Data behind a low valid may be unknown, so these are only reported.
    $display("xcheck: data ports at the end: chg_data %s, ring_out_data %s", known_text(chg_data),
             known_text(32'(ring_out_data)));
    foreach (failed_name[i])
      $display("xcheck: FAIL %s unknown in %0d samples from %0.3f to %0.3f ns", failed_name[i], failed_count[i],
               failed_first[i], failed_last[i]);
    $display("xcheck: end at %0.3f ns, %0d clk cycles, %0d ring cycles, %0d port failures, %0d internal failures, %0d signals, %0d bring-up failures, %0d rays taken",
             $realtime, core_cycle, ring_cycle, port_failures, failures - port_failures, failed_name.size(),
             step_failures, rays_total);
    $finish;
  end

  // watchdog
  localparam real WATCHDOG_NS = 100000.0;

  initial begin
    #(WATCHDOG_NS);
    $display("xcheck: FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
