// Kit cell models for Icarus

// Icarus cannot read the kit's own model of this cell (an ifnone on an edge
// path, and ports fed through timing-check delays), so this one states the
// same function: a latch open while CLK is low, and an AND.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & latched;

endmodule
