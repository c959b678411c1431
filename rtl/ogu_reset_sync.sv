// Reset synchronizer

module ogu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic [2:0] stage;

  // Clear every stage at the first edge that sees the pad reset low, then
  // shift in ones. Release therefore comes two to three edges after the pad
  // rises, and any sampled pad pulse gives at least three reset edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= 3'b000;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign rst_n_out = stage[2];

endmodule
