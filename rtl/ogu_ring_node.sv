// Ring station

module ogu_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  station,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  output logic        hdr_take,
  output logic        hdr_write,
  output logic [9:0]  hdr_addr,
  input  logic        hdr_error,

  output logic        taken,
  output logic [9:0]  reg_addr,
  input  logic [15:0] rd_data,
  output logic        wr_en,
  output logic [15:0] wr_data
);

  logic        expect_header;
  logic        drop_data;
  logic        taken_write;
  logic        taken_error;
  logic        is_header;
  logic        is_data;
  logic [15:0] header_out;
  logic [15:0] data_out;

  // classify the incoming flit
  assign is_header = in_valid & expect_header;
  assign is_data = in_valid & ~expect_header;

  // match a free header to this station
  assign hdr_take = is_header & (in_data[12:10] == station) & ~in_data[14];
  assign hdr_write = in_data[15];
  assign hdr_addr = in_data[9:0];

  // mark the header as taken
  assign header_out = {in_data[15], 1'b1, in_data[13] | hdr_error, in_data[12:0]};

  // insert read data
  assign data_out = taken_error ? 16'h0000 : rd_data;

  // register access for the data flit
  assign wr_en = is_data & taken & taken_write & ~taken_error;
  assign wr_data = in_data;

  // Track headers by alternation and start again after any idle cycle, so
  // an odd flit left by a reset cannot shift the framing for good. Framing
  // goes on through reset, and the data flit of a header dropped in reset is
  // dropped too, so that it never travels on alone as a header.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      drop_data <= is_header;
    end else begin
      taken <= hdr_take;
      drop_data <= 1'b0;
    end
    expect_header <= ~in_valid | ~expect_header;
  end

  // taken header fields
  always_ff @(posedge clk) begin
    if (hdr_take) begin
      taken_write <= in_data[15];
      taken_error <= hdr_error;
      reg_addr <= in_data[9:0];
    end
  end

  // forward one flit per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid & ~drop_data;
    end
  end

  always_ff @(posedge clk) begin
    if (hdr_take) begin
      out_data <= header_out;
    end else if (is_data && taken && !taken_write) begin
      out_data <= data_out;
    end else begin
      out_data <= in_data;
    end
  end

endmodule
