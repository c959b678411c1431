// Memory BIST unit testbench

`timescale 1ps / 1ps

module ogu_mbist_tb;

  localparam int CLK_HALF_PS = 455;
  localparam int MARCH_CYCLES = 6 * 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;

  int errors = 0;
  int checks = 0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_HALF_PS) clk = ~clk;
    end
  end

  always @(posedge clk) cycle++;

  // watchdog
  initial begin
    #(100_000_000);
    $display("FAIL watchdog expired");
    $finish;
  end

  logic         busy;
  logic         done;
  logic         fail;
  logic [3:0]   fail_macro;
  logic [6:0]   fail_addr;
  logic [5:0]   fail_bit;
  logic         bist_sel;
  logic [7:0]   grid_ren;
  logic [6:0]   grid_raddr;
  logic [7:0]   grid_wen;
  logic [6:0]   grid_waddr;
  logic [63:0]  grid_wdata;
  logic [63:0]  grid_wmask;
  logic [511:0] grid_rdata;
  logic         list_ren;
  logic [5:0]   list_raddr;
  logic         list_wen;
  logic [5:0]   list_waddr;
  logic [63:0]  list_wdata;
  logic [63:0]  list_wmask;
  logic [63:0]  list_rdata;

  ogu_mbist dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .busy(busy),
    .done(done),
    .fail(fail),
    .fail_macro(fail_macro),
    .fail_addr(fail_addr),
    .fail_bit(fail_bit),
    .bist_sel(bist_sel),
    .grid_ren(grid_ren),
    .grid_raddr(grid_raddr),
    .grid_wen(grid_wen),
    .grid_waddr(grid_waddr),
    .grid_wdata(grid_wdata),
    .grid_wmask(grid_wmask),
    .grid_rdata(grid_rdata),
    .list_ren(list_ren),
    .list_raddr(list_raddr),
    .list_wen(list_wen),
    .list_waddr(list_waddr),
    .list_wdata(list_wdata),
    .list_wmask(list_wmask),
    .list_rdata(list_rdata)
  );

  // The macros sit under the names that the fault hooks decode.
  if (1) begin : u_slice0
    for (genvar i = 0; i < 8; i++) begin : g_bank
      ogu_grid_ram u_grid_ram (
        .clk(clk),
        .bist_sel(bist_sel),
        .ren(1'b0),
        .raddr(7'd0),
        .wen(1'b0),
        .waddr(7'd0),
        .wdata(64'd0),
        .wmask(64'd0),
        .rdata(grid_rdata[64 * i +: 64]),
        .bist_ren(grid_ren[i]),
        .bist_raddr(grid_raddr),
        .bist_wen(grid_wen[i]),
        .bist_waddr(grid_waddr),
        .bist_wdata(grid_wdata),
        .bist_wmask(grid_wmask)
      );
    end

    ogu_list_ram u_list_ram (
      .clk(clk),
      .bist_sel(bist_sel),
      .ren(1'b0),
      .raddr(6'd0),
      .wen(1'b0),
      .waddr(6'd0),
      .wdata(64'd0),
      .wmask(64'd0),
      .rdata(list_rdata),
      .bist_ren(list_ren),
      .bist_raddr(list_raddr),
      .bist_wen(list_wen),
      .bist_waddr(list_waddr),
      .bist_wdata(list_wdata),
      .bist_wmask(list_wmask)
    );
  end

  // count list accesses, which the list model does not log
  int list_reads = 0;
  int list_writes = 0;

  always @(posedge clk) begin
    if (list_ren && bist_sel) begin
      list_reads++;
    end
    if (list_wen && bist_sel) begin
      list_writes++;
    end
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // start a run and wait for done
  task automatic run_bist(output int cycles);
    longint started;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = cycle;
    check(busy && !done && bist_sel, "busy and bist_sel high after start");
    while (!done && cycle - started < 5000) begin
      @(negedge clk);
      if (!done) begin
        check(bist_sel === 1'b1, "bist_sel held during the run");
      end
    end
    cycles = int'(cycle - started);
    check(done && !busy && !bist_sel, "done, not busy, bist_sel low at the end");
  endtask

  task automatic fault_run(input int macro, input int row, input int bit_index, input bit value);
    int cycles;
    ogu_tb_pkg::fault_enable = 1'b1;
    ogu_tb_pkg::fault_macro = macro;
    ogu_tb_pkg::fault_row = row;
    ogu_tb_pkg::fault_bit = bit_index;
    ogu_tb_pkg::fault_value = value;
    run_bist(cycles);
    $display("  stuck-at-%0d at macro %0d row %0d bit %0d: fail %0d macro %0d row %0d bit %0d", value, macro, row,
             bit_index, fail, fail_macro, fail_addr, fail_bit);
    check(fail === 1'b1, "fault flagged");
    check(fail_macro === 4'(macro), "failing macro");
    check(fail_addr === 7'(row), "failing row");
    check(fail_bit === 6'(bit_index), "failing bit");
    ogu_tb_pkg::fault_enable = 1'b0;
  endtask

  int cycles;

  initial begin
    ogu_tb_pkg::clock_period = 0.909;

    $display("test: reset");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!busy && !done && !fail && !bist_sel, "idle after reset");
    check(grid_ren === 8'd0 && grid_wen === 8'd0 && !list_ren && !list_wen, "no macro access after reset");

    $display("test: March C- on nine fault-free macros");
    run_bist(cycles);
    $display("  run took %0d cycles", cycles);
    check(fail === 1'b0, "no failure on fault-free macros");
    check(cycles >= MARCH_CYCLES && cycles <= MARCH_CYCLES + 8, "run length");
    for (int id = 0; id < 8; id++) begin
      check(ogu_tb_pkg::write_count[id] == 5 * 128, $sformatf("macro %0d writes %0d", id,
                                                              ogu_tb_pkg::write_count[id]));
      check(ogu_tb_pkg::read_count[id] == 5 * 128, $sformatf("macro %0d reads %0d", id, ogu_tb_pkg::read_count[id]));
      for (int row = 0; row < 128; row++) begin
        check(ogu_tb_pkg::mirror[id][row] === 64'd0, "grid left at zero");
      end
    end
    check(list_reads == 5 * 64 && list_writes == 5 * 64, $sformatf("list reads %0d writes %0d", list_reads,
                                                                      list_writes));
    repeat (20) @(negedge clk);
    check(done && !fail, "done held until the next start");

    $display("test: injected faults");
    fault_run(3, 77, 42, 1'b1);
    fault_run(8, 50, 5, 1'b0);
    fault_run(7, 0, 63, 1'b0);
    fault_run(0, 127, 0, 1'b1);
    fault_run(8, 63, 31, 1'b1);
    fault_run(5, 64, 17, 1'b0);

    $display("test: pass after the fault is removed");
    run_bist(cycles);
    check(fail === 1'b0, "fault-free run after a failing run");

    $display("test: start ignored while busy, reset mid-run");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(busy === 1'b1, "still busy after a second start");
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(!busy && !done && !bist_sel && grid_wen === 8'd0, "reset ends the run");
    rst_n = 1'b1;
    run_bist(cycles);
    check(fail === 1'b0 && cycles <= MARCH_CYCLES + 8, "run after reset");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS ogu_mbist_tb");
    end else begin
      $display("FAIL ogu_mbist_tb");
    end
    $finish;
  end

endmodule
