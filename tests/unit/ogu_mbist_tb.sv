// Memory BIST unit testbench

`timescale 1ps / 1ps

module ogu_mbist_tb;

  localparam int CLK_HALF_PS = 455;
  localparam int NUM_MACROS = 9;
  localparam int LIST = 8;
  localparam int GRID_ROWS = 128;
  localparam int LIST_ROWS = 64;
  localparam int ELEMENTS = 6;
  localparam int MARCH_CYCLES = ELEMENTS * GRID_ROWS;
  localparam int RUN_CYCLES = 772;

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
    #(200_000_000);
    $display("FAIL ogu_mbist_tb: watchdog expired");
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

  // Functional side of the wrappers, driven with random traffic during runs
  logic        traffic = 1'b0;
  logic        func_ren [NUM_MACROS] = '{default: 1'b0};
  logic [6:0]  func_raddr [NUM_MACROS] = '{default: '0};
  logic        func_wen [NUM_MACROS] = '{default: 1'b0};
  logic [6:0]  func_waddr [NUM_MACROS] = '{default: '0};
  logic [63:0] func_wdata [NUM_MACROS] = '{default: '0};
  logic [63:0] func_wmask [NUM_MACROS] = '{default: '0};

  always @(negedge clk) begin
    for (int m = 0; m < NUM_MACROS; m++) begin
      func_ren[m] = traffic & 1'($urandom_range(1));
      func_wen[m] = traffic & 1'($urandom_range(1));
      func_raddr[m] = 7'($urandom_range(m == LIST ? LIST_ROWS - 1 : GRID_ROWS - 1));
      func_waddr[m] = 7'($urandom_range(m == LIST ? LIST_ROWS - 1 : GRID_ROWS - 1));
      func_wdata[m] = {$urandom, $urandom};
      func_wmask[m] = {$urandom, $urandom};
    end
  end

  // Macro pins, behind the wrappers' multiplexers
  logic        pin_ren [NUM_MACROS];
  logic [6:0]  pin_raddr [NUM_MACROS];
  logic        pin_wen [NUM_MACROS];
  logic [6:0]  pin_waddr [NUM_MACROS];
  logic [63:0] pin_wdata [NUM_MACROS];
  logic [63:0] pin_wmask [NUM_MACROS];

  // The macros sit under the names that the fault hooks decode.
  if (1) begin : u_slice0
    for (genvar i = 0; i < 8; i++) begin : g_bank
      ogu_grid_ram u_grid_ram (
        .clk(clk),
        .bist_sel(bist_sel),
        .ren(func_ren[i]),
        .raddr(func_raddr[i]),
        .wen(func_wen[i]),
        .waddr(func_waddr[i]),
        .wdata(func_wdata[i]),
        .wmask(func_wmask[i]),
        .rdata(grid_rdata[64 * i +: 64]),
        .bist_ren(grid_ren[i]),
        .bist_raddr(grid_raddr),
        .bist_wen(grid_wen[i]),
        .bist_waddr(grid_waddr),
        .bist_wdata(grid_wdata),
        .bist_wmask(grid_wmask)
      );

      assign pin_ren[i] = u_grid_ram.u_macro.ren_in;
      assign pin_raddr[i] = u_grid_ram.u_macro.raddr_in;
      assign pin_wen[i] = u_grid_ram.u_macro.wen_in;
      assign pin_waddr[i] = u_grid_ram.u_macro.waddr_in;
      assign pin_wdata[i] = u_grid_ram.u_macro.wdata_in;
      assign pin_wmask[i] = u_grid_ram.u_macro.wmask_in;
    end

    ogu_list_ram u_list_ram (
      .clk(clk),
      .bist_sel(bist_sel),
      .ren(func_ren[LIST]),
      .raddr(func_raddr[LIST][5:0]),
      .wen(func_wen[LIST]),
      .waddr(func_waddr[LIST][5:0]),
      .wdata(func_wdata[LIST]),
      .wmask(func_wmask[LIST]),
      .rdata(list_rdata),
      .bist_ren(list_ren),
      .bist_raddr(list_raddr),
      .bist_wen(list_wen),
      .bist_waddr(list_waddr),
      .bist_wdata(list_wdata),
      .bist_wmask(list_wmask)
    );

    assign pin_ren[LIST] = u_list_ram.u_macro.ren_in;
    assign pin_raddr[LIST] = {1'b0, u_list_ram.u_macro.raddr_in};
    assign pin_wen[LIST] = u_list_ram.u_macro.wen_in;
    assign pin_waddr[LIST] = {1'b0, u_list_ram.u_macro.waddr_in};
    assign pin_wdata[LIST] = u_list_ram.u_macro.wdata_in;
    assign pin_wmask[LIST] = u_list_ram.u_macro.wmask_in;
  end

  function automatic void check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // March C- elements
  function automatic bit element_down(int element);
    return element == 3 || element == 4;
  endfunction

  function automatic bit element_reads(int element);
    return element != 0;
  endfunction

  function automatic bit element_writes(int element);
    return element != ELEMENTS - 1;
  endfunction

  function automatic bit element_read_value(int element);
    return element == 2 || element == 4;
  endfunction

  function automatic bit element_write_value(int element);
    return element == 1 || element == 3;
  endfunction

  // Follow a run at the macro pins
  // Edge 0 is the one that samples start. The macros take the March at edges
  // 2 to 769, one row a cycle, and done rises at edge 772.
  int  run_edge = -1;
  int  runs_followed = 0;
  int  pin_reads [NUM_MACROS];
  int  pin_writes [NUM_MACROS];
  int  list_next_row;
  int  list_rows_seen;
  bit  pins_bad = 1'b0;

  // Report the first wrong pin of a run only
  function automatic void pin_error(string what);
    if (!pins_bad) begin
      check(1'b0, $sformatf("edge %0d of the run: %s", run_edge, what));
    end
    pins_bad = 1'b1;
  endfunction

  function automatic void check_march_edge();
    int element;
    int index;
    int row;
    logic [63:0] value;
    element = (run_edge - 2) / GRID_ROWS;
    index = (run_edge - 2) % GRID_ROWS;
    row = element_down(element) ? GRID_ROWS - 1 - index : index;
    value = {64{element_write_value(element)}};

    // check the grid macros against the element
    for (int m = 0; m < 8; m++) begin
      if (pin_ren[m] !== element_reads(element) || pin_wen[m] !== element_writes(element)) begin
        pin_error($sformatf("macro %0d element %0d row %0d: ren %b wen %b", m, element, row, pin_ren[m],
                            pin_wen[m]));
      end
      if (pin_ren[m] === 1'b1 && pin_raddr[m] !== 7'(row)) begin
        pin_error($sformatf("macro %0d element %0d reads row %0d, expected %0d", m, element, pin_raddr[m], row));
      end
      if (pin_wen[m] === 1'b1 && (pin_waddr[m] !== 7'(row) || pin_wdata[m] !== value || pin_wmask[m] !== '1)) begin
        pin_error($sformatf("macro %0d element %0d writes row %0d data %h mask %h, expected row %0d data %h", m,
                            element, pin_waddr[m], pin_wdata[m], pin_wmask[m], row, value));
      end
      pin_reads[m] += int'(pin_ren[m] === 1'b1);
      pin_writes[m] += int'(pin_wen[m] === 1'b1);
    end

    // The list steps through its own 64 rows in the element's direction,
    // with the read and the write of a row in one cycle.
    if (index == 0) begin
      list_next_row = element_down(element) ? LIST_ROWS - 1 : 0;
      list_rows_seen = 0;
    end
    if (pin_ren[LIST] === 1'b1 || pin_wen[LIST] === 1'b1) begin
      if (pin_ren[LIST] !== element_reads(element) || pin_wen[LIST] !== element_writes(element)) begin
        pin_error($sformatf("macro %0d element %0d: ren %b wen %b", LIST, element, pin_ren[LIST], pin_wen[LIST]));
      end
      if (list_rows_seen >= LIST_ROWS) begin
        pin_error($sformatf("macro %0d element %0d accesses more than %0d rows", LIST, element, LIST_ROWS));
      end
      if (pin_ren[LIST] === 1'b1 && pin_raddr[LIST] !== 7'(list_next_row)) begin
        pin_error($sformatf("macro %0d element %0d reads row %0d, expected %0d", LIST, element, pin_raddr[LIST],
                            list_next_row));
      end
      if (pin_wen[LIST] === 1'b1 && (pin_waddr[LIST] !== 7'(list_next_row) || pin_wdata[LIST] !== value ||
                                     pin_wmask[LIST] !== '1)) begin
        pin_error($sformatf("macro %0d element %0d writes row %0d data %h, expected row %0d data %h", LIST,
                            element, pin_waddr[LIST], pin_wdata[LIST], list_next_row, value));
      end
      list_next_row += element_down(element) ? -1 : 1;
      list_rows_seen++;
    end else if (pin_ren[LIST] !== 1'b0 || pin_wen[LIST] !== 1'b0) begin
      pin_error("list: unknown enable");
    end
    pin_reads[LIST] += int'(pin_ren[LIST] === 1'b1);
    pin_writes[LIST] += int'(pin_wen[LIST] === 1'b1);
    if (index == GRID_ROWS - 1 && list_rows_seen != LIST_ROWS) begin
      pin_error($sformatf("macro %0d element %0d covers %0d rows", LIST, element, list_rows_seen));
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      run_edge = -1;
    end else if (run_edge >= 0) begin
      run_edge++;
      if (run_edge >= 2 && run_edge < MARCH_CYCLES + 2) begin
        check_march_edge();
      end else begin
        for (int m = 0; m < NUM_MACROS; m++) begin
          if (pin_ren[m] !== 1'b0 || pin_wen[m] !== 1'b0) begin
            pin_error($sformatf("macro %0d accessed outside the elements", m));
          end
        end
      end
      if (run_edge <= RUN_CYCLES && (busy !== 1'b1 || bist_sel !== 1'b1 || done !== 1'b0)) begin
        pin_error($sformatf("busy %b bist_sel %b done %b inside the run", busy, bist_sel, done));
      end
      if (run_edge == RUN_CYCLES + 1) begin
        check(done === 1'b1 && busy === 1'b0 && bist_sel === 1'b0,
              $sformatf("done %b busy %b bist_sel %b after %0d cycles", done, busy, bist_sel, RUN_CYCLES));
        check(!pins_bad, "macro pins followed March C-");
        runs_followed++;
        run_edge = -1;
      end
    end

    // start a new run at the edge that samples start
    if (rst_n && start === 1'b1 && busy === 1'b0) begin
      run_edge = 0;
      pins_bad = 1'b0;
      for (int m = 0; m < NUM_MACROS; m++) begin
        pin_reads[m] = 0;
        pin_writes[m] = 0;
      end
    end

    // The multiplexer passes the functional side while the select is low.
    if (bist_sel === 1'b0) begin
      for (int m = 0; m < NUM_MACROS; m++) begin
        if (pin_ren[m] !== func_ren[m] || pin_wen[m] !== func_wen[m] ||
            pin_raddr[m] !== (m == LIST ? {1'b0, func_raddr[m][5:0]} : func_raddr[m]) ||
            pin_waddr[m] !== (m == LIST ? {1'b0, func_waddr[m][5:0]} : func_waddr[m]) ||
            pin_wdata[m] !== func_wdata[m] || pin_wmask[m] !== func_wmask[m]) begin
          check(1'b0, $sformatf("macro %0d pins differ from the functional inputs with bist_sel low", m));
        end
      end
    end
  end

  // Predict the first failure of a March on stuck-at read faults
  typedef struct {
    bit enable;
    int macro;
    int row;
    int bit_index;
    bit value;
  } fault_t;

  fault_t faults [2];

  function automatic bit predict(output int macro, output int row, output int bit_index);
    int lowest_bit;
    bit expect_one;
    for (int element = 1; element < ELEMENTS; element++) begin
      expect_one = element_read_value(element);
      for (int index = 0; index < GRID_ROWS; index++) begin
        row = element_down(element) ? GRID_ROWS - 1 - index : index;
        for (int m = 0; m < NUM_MACROS; m++) begin
          if (m == LIST && row >= LIST_ROWS) begin
            continue;
          end
          lowest_bit = 64;
          foreach (faults[f]) begin
            if (faults[f].enable && faults[f].macro == m && faults[f].row == row &&
                faults[f].value != expect_one && faults[f].bit_index < lowest_bit) begin
              lowest_bit = faults[f].bit_index;
            end
          end
          if (lowest_bit < 64) begin
            macro = m;
            bit_index = lowest_bit;
            return 1'b1;
          end
        end
      end
    end
    macro = 0;
    row = 0;
    bit_index = 0;
    return 1'b0;
  endfunction

  // Start a run and wait for done
  task automatic run_bist(output int cycles);
    longint started;
    @(negedge clk);
    traffic = 1'b1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    started = cycle;
    check(busy && !done && bist_sel, "busy and bist_sel high after start");
    while (!done && cycle - started < 5000) begin
      @(negedge clk);
    end
    traffic = 1'b0;
    cycles = int'(cycle - started);
    check(done && !busy && !bist_sel, "done, not busy, bist_sel low at the end");

    // let the pin monitor close the run
    @(negedge clk);
  endtask

  // Load the faults into the macro models
  task automatic set_faults();
    ogu_tb_pkg::fault_enable = faults[0].enable;
    ogu_tb_pkg::fault_macro = faults[0].macro;
    ogu_tb_pkg::fault_row = faults[0].row;
    ogu_tb_pkg::fault_bit = faults[0].bit_index;
    ogu_tb_pkg::fault_value = faults[0].value;
    ogu_tb_pkg::fault2_enable = faults[1].enable;
    ogu_tb_pkg::fault2_macro = faults[1].macro;
    ogu_tb_pkg::fault2_row = faults[1].row;
    ogu_tb_pkg::fault2_bit = faults[1].bit_index;
    ogu_tb_pkg::fault2_value = faults[1].value;
  endtask

  // Run with the faults set and compare the result with the prediction
  task automatic fault_run(string label);
    int cycles;
    int macro;
    int row;
    int bit_index;
    bit flagged;
    set_faults();
    flagged = predict(macro, row, bit_index);
    run_bist(cycles);
    $display("  %s: fail %0d macro %0d row %0d bit %0d, expected fail %0d macro %0d row %0d bit %0d", label, fail,
             fail_macro, fail_addr, fail_bit, flagged, macro, row, bit_index);
    check(fail === flagged, {label, ": fault flagged"});
    if (flagged) begin
      check(fail_macro === 4'(macro) && fail_addr === 7'(row) && fail_bit === 6'(bit_index),
            {label, ": failing macro, row and bit"});
    end
    faults[0].enable = 1'b0;
    faults[1].enable = 1'b0;
    set_faults();
  endtask

  function automatic void one_fault(int macro, int row, int bit_index, bit value);
    faults[0] = '{1'b1, macro, row, bit_index, value};
    faults[1].enable = 1'b0;
  endfunction

  function automatic void two_faults(int macro, int row, int bit_index, bit value, int macro2, int row2,
                                     int bit_index2, bit value2);
    faults[0] = '{1'b1, macro, row, bit_index, value};
    faults[1] = '{1'b1, macro2, row2, bit_index2, value2};
  endfunction

  int cycles;
  int macro;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ogu_tb_pkg::clock_period = 0.909;
    faults[0].enable = 1'b0;
    faults[1].enable = 1'b0;
    $display("ogu_mbist_tb: seed %0d", seed);

    // reset with functional traffic on the wrappers
    $display("test: reset");
    traffic = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    traffic = 1'b0;
    check(!busy && !done && !fail && !bist_sel, "idle after reset");
    check(grid_ren === 8'd0 && grid_wen === 8'd0 && !list_ren && !list_wen, "no BIST access after reset");

    // clean March on all nine macros
    $display("test: March C- on nine fault-free macros");
    run_bist(cycles);
    $display("  run took %0d cycles, %0d reads and %0d writes on bank 0, %0d and %0d on the list", cycles,
             pin_reads[0], pin_writes[0], pin_reads[LIST], pin_writes[LIST]);
    check(fail === 1'b0, "no failure on fault-free macros");
    check(cycles == RUN_CYCLES, $sformatf("run length %0d cycles, expected %0d", cycles, RUN_CYCLES));
    for (int id = 0; id < 8; id++) begin
      check(pin_reads[id] == 5 * GRID_ROWS && pin_writes[id] == 5 * GRID_ROWS,
            $sformatf("macro %0d reads %0d writes %0d", id, pin_reads[id], pin_writes[id]));
      for (int row = 0; row < GRID_ROWS; row++) begin
        check(ogu_tb_pkg::mirror[id][row] === 64'd0, "grid left at zero");
      end
    end
    check(pin_reads[LIST] == 5 * LIST_ROWS && pin_writes[LIST] == 5 * LIST_ROWS,
          $sformatf("list reads %0d writes %0d", pin_reads[LIST], pin_writes[LIST]));
    repeat (20) @(negedge clk);
    check(done && !fail, "done held until the next start");

    // single stuck-at faults, including the corners of each macro
    $display("test: single faults");
    one_fault(3, 77, 42, 1'b1);
    fault_run("bank 3 row 77 bit 42 stuck at 1");
    one_fault(8, 50, 5, 1'b0);
    fault_run("list row 50 bit 5 stuck at 0");
    one_fault(7, 0, 63, 1'b0);
    fault_run("bank 7 row 0 bit 63 stuck at 0");
    one_fault(0, 127, 0, 1'b1);
    fault_run("bank 0 row 127 bit 0 stuck at 1");
    one_fault(8, 63, 31, 1'b1);
    fault_run("list row 63 bit 31 stuck at 1");
    one_fault(5, 64, 17, 1'b0);
    fault_run("bank 5 row 64 bit 17 stuck at 0");

    // every bit position once, spread over the macros and rows
    $display("test: every bit position");
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      macro = bit_index % NUM_MACROS;
      one_fault(macro, $urandom_range(macro == LIST ? LIST_ROWS - 1 : GRID_ROWS - 1), bit_index,
                1'($urandom_range(1)));
      fault_run($sformatf("macro %0d row %0d bit %0d stuck at %0d", macro, faults[0].row, bit_index,
                          faults[0].value));
    end

    // two faults at once
    $display("test: two faults");
    two_faults(6, 40, 12, 1'b1, 2, 40, 50, 1'b1);
    fault_run("banks 6 and 2 fail in one read");
    two_faults(LIST, 20, 3, 1'b1, 7, 20, 60, 1'b1);
    fault_run("list and bank 7 fail in one read");
    two_faults(1, 100, 8, 1'b1, 6, 10, 33, 1'b1);
    fault_run("bank 6 fails in an earlier read than bank 1");
    two_faults(1, 5, 8, 1'b0, 4, 120, 9, 1'b1);
    fault_run("a stuck-at-1 late in element 1 beats a stuck-at-0 early in element 2");
    two_faults(5, 30, 50, 1'b1, 5, 30, 9, 1'b1);
    fault_run("two bits in one word");
    two_faults(2, 90, 44, 1'b0, 2, 90, 4, 1'b1);
    fault_run("stuck-at-0 and stuck-at-1 in one word");

    // a clean run after failing ones
    $display("test: pass after the faults are removed");
    run_bist(cycles);
    check(fail === 1'b0 && cycles == RUN_CYCLES, "fault-free run after a failing run");

    // start while busy, and a reset in mid-run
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
    check(!busy && !done && !fail && !bist_sel && grid_wen === 8'd0 && grid_ren === 8'd0 && !list_wen && !list_ren,
          "reset ends the run");
    rst_n = 1'b1;
    run_bist(cycles);
    check(fail === 1'b0 && cycles == RUN_CYCLES, "run after reset");

    $display("%0d runs followed at the macro pins, %0d checks, %0d errors", runs_followed, checks, errors);
    check(runs_followed == 2 + 6 + 64 + 6 + 1, "every complete run followed at the pins");
    if (errors == 0) begin
      $display("PASS ogu_mbist_tb");
    end else begin
      $display("FAIL ogu_mbist_tb");
    end
    $finish;
  end

endmodule
