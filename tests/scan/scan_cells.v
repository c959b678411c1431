// Cell models for the shift simulation

`timescale 1ns / 1ps

// Scan flop, SI to QN inverting in shift
module scan_flop (
  output QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  reg state;

  // Update QN a little after the edge, so that a flop behind a clock gate,
  // whose clock rises a delta later, still samples the old value.
  always @(posedge CLK) begin
    state <= #0.05 SE ? !SI : !D;
  end

  assign QN = state;

endmodule

// Plain flop, the synchronizer first stages
module plain_flop (
  output QN,
  input  D,
  input  CLK
);

  reg state;

  always @(posedge CLK) begin
    state <= #0.05 !D;
  end

  assign QN = state;

endmodule

// Clock gate with test enable
module clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open <= ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

module buffer (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module inverter (
  output Y,
  input  A
);

  assign Y = !A;

endmodule

module tie_high (
  output H
);

  assign H = 1'b1;

endmodule

module tie_low (
  output L
);

  assign L = 1'b0;

endmodule
