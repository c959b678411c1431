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

  // List each failing signal once, and count port and internal failures apart
  bit    core_released = 1'b0;
  bit    ring_released = 1'b0;
  int    failures = 0;
  int    port_failures = 0;
  string failed_name [$];
  real   failed_first [$];
  real   failed_last [$];
  int    failed_count [$];

  function automatic string level_text(bit high);
    if (high)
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
               $realtime, core_cycle, ring_cycle, level_text(core_released), level_text(ring_released));
      failed_name.push_back(name);
      failed_first.push_back($realtime);
      failed_last.push_back($realtime);
      failed_count.push_back(0);
      index = failed_name.size() - 1;
    end
    failed_last[index] = $realtime;
    failed_count[index]++;
  endfunction

  function automatic string known_text(logic [31:0] value);
    if ($isunknown(value))
      return "unknown";
    return "known";
  endfunction

  // Release each reset after its minimum length, at a falling edge
  initial begin
    $display("xcheck: clk %0.3f ns, ring_clk %0.3f ns, rst_n low for %0d clk cycles, ring_rst_n for %0d ring cycles",
             CLK_PERIOD, RING_PERIOD, CORE_RESET_CYCLES, RING_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("xcheck: rst_n released at %0.3f ns", $realtime);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    $display("xcheck: ring_rst_n released at %0.3f ns", $realtime);
  end

  // Check the core-side ports from the first edge that sampled rst_n low, and
  // the core-domain state from the release on. The port flops reset at the
  // second edge, but ray_ready and chg_valid are masked from the first.
  always @(negedge clk) begin
    if (core_cycle >= 1) begin
      if (!core_released) begin
        `LOW(ray_ready)
        `LOW(chg_valid)
      end
      `KNOWN(ray_ready)
      `KNOWN(chg_valid)
      `KNOWN(scan_out)
    end
    if (core_released) begin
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
  // release on.
  always @(negedge ring_clk) begin
    if (ring_cycle >= 2) begin
      `KNOWN(ring_out_valid)
    end
    if (ring_released) begin
      `KNOWN(dut.ring_rst_sync_n)
      `KNOWN(dut.station_out_valid)
      `SLICE_RING(dut.u_slice0)
      `SLICE_RING(dut.u_slice1)
      `SLICE_RING(dut.u_slice2)
      `SLICE_RING(dut.u_slice3)
    end
  end

  // note the bring-up
  int ready_cycle = -1;

  always @(negedge clk) begin
    if (ready_cycle < 0 && ray_ready === 1'b1) begin
      ready_cycle = core_cycle;
      $display("xcheck: ray_ready rose at clk cycle %0d (%0.3f ns)", core_cycle, $realtime);
    end
  end

  // Run a few dozen cycles of each clock after both releases, then judge
  initial begin
    wait (core_released && ring_released);
    for (int block = 0; block < RUN_RING_CYCLES / 16; block++) begin
      repeat (16) @(posedge ring_clk);
      $display("xcheck: %0d ring cycles, %0d clk cycles, %0d failures, %0d grid writes",
               ring_cycle, core_cycle, failures, ogu_tb_pkg::grid_writes);
    end
    @(negedge clk);

    // Data behind a low valid may be unknown, so these are only reported.
    $display("xcheck: data ports at the end: chg_data %s, ring_out_data %s", known_text(chg_data),
             known_text(32'(ring_out_data)));
    if (ready_cycle < 0)
      $display("xcheck: note that ray_ready stayed low");
    foreach (failed_name[i])
      $display("xcheck: FAIL %s unknown in %0d samples from %0.3f to %0.3f ns", failed_name[i], failed_count[i],
               failed_first[i], failed_last[i]);
    $display("xcheck: end at %0.3f ns, %0d clk cycles, %0d ring cycles, %0d port failures, %0d internal failures, %0d signals",
             $realtime, core_cycle, ring_cycle, port_failures, failures - port_failures, failed_name.size());
    $finish;
  end

  // watchdog
  initial begin
    #(RING_PERIOD * (RING_RESET_CYCLES + RUN_RING_CYCLES + 16));
    $display("xcheck: FAIL watchdog at %0.3f ns", $realtime);
    $finish;
  end

endmodule
