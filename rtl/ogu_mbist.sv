// Memory BIST controller

module ogu_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic [3:0]   fail_macro,
  output logic [6:0]   fail_addr,
  output logic [5:0]   fail_bit,

  output logic         bist_sel,

  output logic [7:0]   grid_ren,
  output logic [6:0]   grid_raddr,
  output logic [7:0]   grid_wen,
  output logic [6:0]   grid_waddr,
  output logic [63:0]  grid_wdata,
  output logic [63:0]  grid_wmask,
  input  logic [511:0] grid_rdata,

  output logic         list_ren,
  output logic [5:0]   list_raddr,
  output logic         list_wen,
  output logic [5:0]   list_waddr,
  output logic [63:0]  list_wdata,
  output logic [63:0]  list_wmask,
  input  logic [63:0]  list_rdata
);

  localparam int NUM_MACROS = 9;

  // March C- elements: up w0, up r0w1, up r1w0, down r0w1, down r1w0, up r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [6:0] address;
  logic [1:0] drain_count;
  logic       has_read;
  logic       has_write;
  logic       write_one;
  logic       expect_one;
  logic       descending;
  logic       element_end;
  logic       next_descending;

  // decode the element
  assign has_read = element != 3'd0;
  assign has_write = element != ELEMENT_LAST;
  assign write_one = element == 3'd1 || element == 3'd3;
  assign expect_one = element == 3'd2 || element == 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_end = descending ? (address == 7'd0) : (address == 7'd127);
  assign next_descending = element == 3'd2 || element == 3'd3;

  // step through elements and addresses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_sel <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      address <= 7'd0;
      drain_count <= 2'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      bist_sel <= 1'b1;
      running <= 1'b1;
      element <= 3'd0;
      address <= 7'd0;
      drain_count <= 2'd0;
    end else if (running) begin
      if (!element_end) begin
        address <= descending ? address - 7'd1 : address + 7'd1;
      end else if (element == ELEMENT_LAST) begin
        running <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= next_descending ? 7'd127 : 7'd0;
      end
    end else if (busy) begin
      // let the last read reach the failure capture
      drain_count <= drain_count + 2'd1;
      if (drain_count == 2'd3) begin
        busy <= 1'b0;
        done <= 1'b1;
        bist_sel <= 1'b0;
      end
    end
  end

  // drive the macro pins from registers
  logic       read_issue;
  logic       write_issue;
  logic       list_read_issue;
  logic       list_write_issue;
  logic       write_value;
  logic       expect_issue;
  logic [6:0] address_issue;

  // The list has half the rows, so it follows the same address sequence and
  // sits idle while address bit 6 is set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      write_issue <= 1'b0;
      list_read_issue <= 1'b0;
      list_write_issue <= 1'b0;
    end else begin
      read_issue <= running & has_read;
      write_issue <= running & has_write;
      list_read_issue <= running & has_read & ~address[6];
      list_write_issue <= running & has_write & ~address[6];
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      address_issue <= address;
      write_value <= write_one;
      expect_issue <= expect_one;
    end
  end

  assign grid_ren = {8{read_issue}};
  assign grid_wen = {8{write_issue}};
  assign grid_raddr = address_issue;
  assign grid_waddr = address_issue;
  assign grid_wdata = {64{write_value}};
  assign grid_wmask = {64{1'b1}};

  assign list_ren = list_read_issue;
  assign list_wen = list_write_issue;
  assign list_raddr = address_issue[5:0];
  assign list_waddr = address_issue[5:0];
  assign list_wdata = {64{write_value}};
  assign list_wmask = {64{1'b1}};

  // follow the read through the macro
  logic       read_valid;
  logic       list_read_valid;
  logic       expect_read;
  logic [6:0] address_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      list_read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
      list_read_valid <= list_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    expect_read <= expect_issue;
    address_read <= address_issue;
  end

  // Check every macro with an AND and an OR tree, then pass only the read
  // data of the lowest failing macro on. The bit search runs in the next
  // cycle, to keep the macro output path short and to need one encoder.
  logic [NUM_MACROS-1:0][63:0] read_data;
  logic [NUM_MACROS-1:0]       macro_valid;
  logic [NUM_MACROS-1:0]       macro_fail;
  logic [NUM_MACROS-1:0]       macro_first;
  logic [3:0]                  first_macro;
  logic [63:0]                 first_data;

  assign read_data = {list_rdata, grid_rdata};
  assign macro_valid = {list_read_valid, {8{read_valid}}};

  for (genvar m = 0; m < NUM_MACROS; m++) begin : g_check
    assign macro_fail[m] = macro_valid[m] & (expect_read ? ~(&read_data[m]) : (|read_data[m]));
  end

  // pick the lowest failing macro
  always_comb begin
    macro_first = '0;
    first_macro = 4'd0;
    for (int m = NUM_MACROS - 1; m >= 0; m--) begin
      if (macro_fail[m]) begin
        macro_first = '0;
        macro_first[m] = 1'b1;
        first_macro = 4'(m);
      end
    end
  end

  always_comb begin
    first_data = '0;
    for (int m = 0; m < NUM_MACROS; m++) begin
      first_data = first_data | (read_data[m] & {64{macro_first[m]}});
    end
  end

  // register the first failing macro of the cycle
  logic        candidate_fail;
  logic [3:0]  candidate_macro;
  logic [6:0]  candidate_addr;
  logic [63:0] candidate_data;
  logic        candidate_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_fail <= 1'b0;
    end else begin
      candidate_fail <= |macro_fail;
    end
  end

  always_ff @(posedge clk) begin
    candidate_macro <= first_macro;
    candidate_addr <= address_read;
    candidate_data <= first_data;
    candidate_expect <= expect_read;
  end

  // find the lowest failing bit
  logic [63:0] mismatch;
  logic [5:0]  lowest_bit;

  assign mismatch = candidate_data ^ {64{candidate_expect}};

  always_comb begin
    lowest_bit = 6'd0;
    for (int b = 63; b >= 0; b--) begin
      if (mismatch[b]) begin
        lowest_bit = 6'(b);
      end
    end
  end

  // keep the first failure
  always_ff @(posedge clk) begin
    if (!rst_n || (start && !busy)) begin
      fail <= 1'b0;
      fail_macro <= 4'd0;
      fail_addr <= 7'd0;
      fail_bit <= 6'd0;
    end else if (!fail && candidate_fail) begin
      fail <= 1'b1;
      fail_macro <= candidate_macro;
      fail_addr <= candidate_addr;
      fail_bit <= lowest_bit;
    end
  end

endmodule
