// Two-flop synchronizer

module ogu_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The first stage has no reset, so the foreign bit is its only input. It
  // samples d throughout the reset and holds a settled value when reset ends.
  always_ff @(posedge clk) begin
    meta <= d;
  end

  // second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= meta;
    end
  end

endmodule
